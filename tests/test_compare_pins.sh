#!/usr/bin/env bash
# ============================================================================
# test_compare_pins.sh  Pin comparison on refitted copies of the base
# ============================================================================

set -uo pipefail

source "$(dirname "$0")/harness/expect.sh"

base=${1:-build/loach_ptm/final.odb}
work=${2:-build/checks/test_compare_pins}

rm -rf "$work"
mkdir -p "$work" || exit 1

# The subshell puts the shell's notice of a crash in the log.
compare() {
  (openroad -exit -no_init -python scripts/compare_pins.py --base "$1" --revised "$2" \
    --report "$work/$3.rpt"; exit $?) > "$work/$3.log" 2>&1
}

# Case databases are large, so each is removed once compared.
make_case() {
  local case=$1
  shift
  openroad -exit -no_init -python tests/cases/refit_pins.py "$base" "$work" --name "$case" "$@" \
    > "$work/$case.case.log" 2>&1 || { cat "$work/$case.case.log"; echo "FAIL case $case could not be written"; exit 1; }
}

# Refit as specified
make_case good
compare "$base" "$work/good.odb" good
status=$?
expect "$([ $status -eq 0 ] && grep -q '^PASS pin comparison:' "$work/good.rpt" \
  && grep -q '^south  *119  *5.400 um' "$work/good.rpt" && echo yes)" "refit by 20 rows passes" "$work/good.log"
rm -f "$work/good.odb"

# West pin one M4 track off
make_case west_moved --move-pin 'fe_ch0_i0[0]' --by-um 0.048
compare "$base" "$work/west_moved.odb" west_moved
status=$?
expect "$([ $status -eq 1 ] && grep -q '^FAIL west pin fe_ch0_i0\[0\] is off' "$work/west_moved.log" \
  && grep -q '^FAIL pin comparison: 1 difference$' "$work/west_moved.rpt" && echo yes)" \
  "west pin moved by one track fails" "$work/west_moved.log"
rm -f "$work/west_moved.odb"

# South pin one track beyond the band
make_case south_moved --move-pin clk_core --by-um 0.048
compare "$base" "$work/south_moved.odb" south_moved
status=$?
expect "$([ $status -eq 1 ] && grep -q '^FAIL south pin clk_core is off' "$work/south_moved.log" && echo yes)" \
  "south pin moved past the band fails" "$work/south_moved.log"
rm -f "$work/south_moved.odb"

# Two south pins trade places
make_case swapped --swap-pins 'scan_in[0]' 'scan_in[1]'
compare "$base" "$work/swapped.odb" swapped
status=$?
expect "$([ $status -eq 1 ] && grep -q '^FAIL south pin order differs' "$work/swapped.log" && echo yes)" \
  "south pins out of order fail" "$work/swapped.log"
rm -f "$work/swapped.odb"

# Band of a row and a half
make_case part_row --band-um 0.405
compare "$base" "$work/part_row.odb" part_row
status=$?
expect "$([ $status -eq 1 ] && grep -q '^FAIL die south edge moved by 0.405 um' "$work/part_row.log" && echo yes)" \
  "band of part of a row fails" "$work/part_row.log"
rm -f "$work/part_row.odb"

# Notch floor one row higher
make_case notch --notch-um 0.27
compare "$base" "$work/notch.odb" notch
status=$?
expect "$([ $status -eq 1 ] && grep -q '^FAIL die corners other than the south edge changed' "$work/notch.log" \
  && echo yes)" "notch moved by a row fails" "$work/notch.log"
rm -f "$work/notch.odb"

# Pin missing on either side
make_case dropped --drop-pin reg_ack
compare "$base" "$work/dropped.odb" dropped
status=$?
expect "$([ $status -eq 1 ] && grep -q '^FAIL pin reg_ack is missing from the revised database' "$work/dropped.log" \
  && echo yes)" "pin missing from the revision fails" "$work/dropped.log"
make_case base_dropped --band-um 0 --drop-pin reg_ack
make_case good
compare "$work/base_dropped.odb" "$work/good.odb" added
status=$?
expect "$([ $status -eq 1 ] && grep -q '^FAIL pin reg_ack is not in the base database' "$work/added.log" \
  && echo yes)" "pin added in the revision fails" "$work/added.log"
rm -f "$work/dropped.odb" "$work/base_dropped.odb" "$work/good.odb"

# Base against itself
compare "$base" "$base" unchanged
status=$?
expect "$([ $status -eq 1 ] && grep -q '^FAIL die south edge moved by 0.000 um' "$work/unchanged.log" && echo yes)" \
  "base against itself fails" "$work/unchanged.log"

# Same outline, as for an ECO revision: the start against itself passes,
# and a moved south pin or a refitted outline fails
compare_same() {
  (openroad -exit -no_init -python scripts/compare_pins.py --same-outline --base "$1" --revised "$2" \
    --report "$work/$3.rpt"; exit $?) > "$work/$3.log" 2>&1
}

compare_same "$base" "$base" same
status=$?
expect "$([ $status -eq 0 ] && grep -q '^PASS pin comparison: .* pins unmoved, 119 of them on the south edge' "$work/same.rpt" \
  && echo yes)" "start against itself with the same outline passes" "$work/same.log"

make_case same_south_moved --band-um 0 --move-pin clk_core --by-um 0.048
compare_same "$base" "$work/same_south_moved.odb" same_south_moved
status=$?
expect "$([ $status -eq 1 ] && grep -q '^FAIL south pin clk_core is off' "$work/same_south_moved.log" && echo yes)" \
  "south pin moved with the same outline fails" "$work/same_south_moved.log"
rm -f "$work/same_south_moved.odb"

make_case same_refit
compare_same "$base" "$work/same_refit.odb" same_refit
status=$?
expect "$([ $status -eq 1 ] && grep -q '^FAIL die south edge moved by 5.400 um' "$work/same_refit.log" && echo yes)" \
  "refitted outline with the same outline asked fails" "$work/same_refit.log"
rm -f "$work/same_refit.odb"

# Databases that are not there or not databases
compare "$base" "$work/missing.odb" missing
status=$?
expect "$([ $status -ne 0 ] && grep -q 'cannot read' "$work/missing.log" \
  && grep -q '^FAIL pin comparison: the check could not run' "$work/missing.rpt" && echo yes)" \
  "missing database fails" "$work/missing.log"
echo "not a database" > "$work/text.odb"
compare "$work/text.odb" "$base" text
status=$?
expect "$([ $status -ne 0 ] && ! grep -q '^PASS' "$work/text.log" && echo yes)" \
  "file that is not a database fails" "$work/text.log"

finish
