#!/usr/bin/env bash
# ============================================================================
# test_check_port_clocks.sh  Port clock check on good and bad inputs
# ============================================================================

set -uo pipefail

source "$(dirname "$0")/harness/expect.sh"

database=${1:-build/loach_ptm/final.odb}
spef=${2-build/loach_ptm/final.spef}
work=${3:-build/checks/test_port_clocks}
untimed=${4:-$(dirname "$database")/scan_stitch.odb}

rm -rf "$work"
mkdir -p "$work" || exit 1

export BUILD_DIR=$work
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
export SDC_FILE=${SDC_FILE:-constraints/loach_ptm_func.sdc}

check() {
  CHECK_DATABASE=$1 CHECK_SPEF=$2 CHECK_CORNER=$3 openroad -exit -no_init -threads "${CHECK_THREADS:-4}" \
    scripts/check_port_clocks.tcl > "$work/check.log" 2>&1
}

# A miss shows the report from its database line on, not the tool banner.
show_log() {
  awk '/^database /{on = 1} on' "$1" | tail -"$2"
}

# Database as built, slow corner
check "$database" "$spef" SS
expect "$([ $? -eq 0 ] && grep -q '^PASS port clocks SS' "$work/check.log" && echo yes)" \
  "database as built passes at SS" "$work/check.log" 40

# The register of dac_ch0_therm0[0] clocked through four buffers, with the
# parasitics estimated, since the copy's new nets are not in the SPEF
openroad -exit -no_init -python tests/cases/delay_port_clock.py "$database" "$work/delayed.odb" 'dac_ch0_therm0[0]' \
  > "$work/delayed.log" 2>&1 || { cat "$work/delayed.log"; echo "FAIL case could not be written"; exit 1; }
register=$(sed -n 's/ clocked through four buffers$//p' "$work/delayed.log")
check "$work/delayed.odb" "" SS
status=$?
expect "$([ $status -eq 1 ] && [ -n "$register" ] \
  && grep -qF "  $register/CLK is +" "$work/check.log" && grep -q '^FAIL port clocks SS' "$work/check.log" && echo yes)" \
  "port register clocked late fails" "$work/check.log" 40

# Placement before the clock tree
check "$untimed" "" FF
expect "$([ $? -eq 1 ] && grep -q '^FAIL port clocks: no clock tree is built on clk_core' "$work/check.log" && echo yes)" \
  "database without a clock tree fails" "$work/check.log" 40

# A database that is not there
check "$work/missing.odb" "" FF
expect "$([ $? -ne 0 ] && grep -q '^FAIL port clocks: cannot read' "$work/check.log" && echo yes)" \
  "missing database fails" "$work/check.log" 40

# A corner without libraries in the session
check "$database" "$spef" SSG
expect "$([ $? -eq 1 ] && grep -q '^FAIL port clocks: corner SSG is not one of' "$work/check.log" && echo yes)" \
  "unknown corner fails" "$work/check.log" 40

# Database as built, typical corner, where the SRAM clock slew is held
check "$database" "$spef" TT
cp "$work/check.log" "$work/built_TT.log"
expect "$(grep -q '^SRAM clock slew  *TT  *[0-9.]*  *60.0 pass ' "$work/check.log" && echo yes)" \
  "database as built keeps every SRAM clock pin within 60 ps at TT" "$work/check.log" 40

# One pair's leaf buffer swapped for BUFx2, with the extracted parasitics of
# the database as built. Its two SRAMs must be listed only in the case.
pair='chain_slice[0].lane_slice[0].table_bank'
openroad -exit -no_init -python tests/cases/weak_sram_clock_buffer.py "$database" "$work/weak.odb" "$pair" \
  > "$work/weak.log" 2>&1 || { cat "$work/weak.log"; echo "FAIL case could not be written"; exit 1; }
srams=$(sed -n 's/ clocked by BUFx2_ASAP7_75t_L$//p' "$work/weak.log")
check "$work/weak.odb" "$spef" TT
status=$?
listed=yes
while read -r sram; do
  grep -qF "  $sram/clk has " "$work/built_TT.log" && listed=no
  grep -qF "  $sram/clk has " "$work/check.log" || listed=no
done <<< "$srams"
expect "$([ $status -eq 1 ] && [ "$(grep -c . <<< "$srams")" -eq 2 ] && [ $listed = yes ] \
  && grep -q '^SRAM clock slew  *TT .* fail ' "$work/check.log" && grep -q '^FAIL port clocks TT' "$work/check.log" \
  && echo yes)" "SRAM pair on a BUFx2 leaf buffer fails the slew limit at TT" "$work/check.log" 40

finish
