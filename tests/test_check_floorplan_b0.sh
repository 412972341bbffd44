#!/usr/bin/env bash
# ============================================================================
# test_check_floorplan_b0.sh  B0 floorplan check on good and bad inputs
# ============================================================================

set -uo pipefail

source "$(dirname "$0")/harness/expect.sh"

build=build/loach_ptm
refit=${1:-build/loach_ptm_b0/final.odb}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

check() {
  openroad -exit -no_init -python scripts/check_floorplan.py --revision b0 --floorplan "$1" --placed "$2" \
    --pending "${3:-signoff/pending}" > "$scratch/check.log" 2>&1
}

# A case script that fails leaves no database, and the check on it then
# fails for the wrong reason, which the expected message catches.
make_case() {
  openroad -exit -no_init -python "$@" > "$scratch/case.log" 2>&1 || tail -5 "$scratch/case.log"
}

# Refit placement
check $build/scan.odb "$refit"
clean=$?
expect "$([ $clean -eq 0 ] && echo yes)" "refit placement passes" "$scratch/check.log"

# One SRAM moved into the band
make_case tests/cases/move_sram_band.py "$refit" "$scratch/sram.odb"
check $build/scan.odb "$scratch/sram.odb"
status=$?
expect "$([ $status -eq 1 ] && grep -q '^FAIL .* lies within 2.0 um of the B0 core south edge' "$scratch/check.log" \
  && echo yes)" "SRAM in the band fails" "$scratch/check.log"

# Die and core raised by 19 rows instead of 20
make_case tests/cases/b0_outline.py $build/final.odb "$scratch/short.odb" 19
check $build/scan.odb "$scratch/short.odb"
status=$?
expect "$([ $status -eq 1 ] && grep -q '^FAIL B0 die south edge 5.130 um (19.00 rows)' "$scratch/check.log" \
  && echo yes)" "band of 19 rows fails" "$scratch/check.log"

# West pin one track off its base position
make_case tests/cases/shift_pin.py "$refit" "$scratch/pin.odb" fe_frame
check $build/scan.odb "$scratch/pin.odb"
status=$?
expect "$([ $status -eq 1 ] && grep -q '^FAIL pin fe_frame is at' "$scratch/check.log" && echo yes)" \
  "moved west pin fails" "$scratch/check.log"

# A database that is not there
check $build/scan.odb "$scratch/missing.odb"
expect "$([ $? -ne 0 ] && grep -q 'cannot read' "$scratch/check.log" && echo yes)" \
  "missing database fails" "$scratch/check.log"

# Utilization far below the target, with and without a pending row for it
make_case tests/cases/drop_cells.py $build/scan.odb "$scratch/sparse.odb"
: > "$scratch/no_pending"
check "$scratch/sparse.odb" "$refit" "$scratch/no_pending"
expect "$([ $? -eq 1 ] && grep -q '^FAIL B0 utilization' "$scratch/check.log" && echo yes)" \
  "B0 utilization miss fails" "$scratch/check.log"
echo "b0_floorplan_utilization  open" > "$scratch/listed"
check $build/scan.odb "$refit" "$scratch/listed"
reference=$(tail -1 "$scratch/check.log")
check "$scratch/sparse.odb" "$refit" "$scratch/listed"
expect "$(grep -q '^OPEN B0 utilization' "$scratch/check.log" && ! grep -q '^FAIL B0 utilization' "$scratch/check.log" \
  && [ "$(tail -1 "$scratch/check.log")" = "$reference" ] && echo yes)" \
  "B0 utilization miss listed as pending is open" "$scratch/check.log"

finish
