#!/usr/bin/env bash
# ============================================================================
# test_check_views.sh  The view check passes once and fails thirteen times
# ============================================================================

set -uo pipefail

source "$(dirname "$0")/harness/expect.sh"

cases=tests/cases/views
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

views() {
  rm -rf "$scratch/views"
  mkdir -p "$scratch/views"
  [ -n "$1" ] && cp "$cases/$1" "$scratch/views/loach_ptm_SS.lib"
  [ -n "$2" ] && cp "$cases/$2" "$scratch/views/loach_ptm_FF.lib"
  cp "$cases"/loach_ptm.lef "$cases"/loach_ptm_pins.csv "$cases"/loach_ptm_func.sdc "$cases"/loach_ptm_shift.sdc \
    "$scratch/views/"
  mkdir -p "$scratch/other"
  cp "$cases/loach_ptm_pins.csv" "$scratch/other/loach_ptm_pins.csv"
  cp "$cases/loach_ptm_func.sdc" "$scratch/final.sdc"
}

flat() {
  rm -rf "$scratch/reports"
  mkdir -p "$scratch/reports"
  printf 'flat clock to output         dac_ch0_therm0[0] %s\n' "$1" > "$scratch/reports/views_SS.rpt"
  [ -n "$2" ] && printf 'flat clock to output         dac_ch0_therm0[0] %s\n' "$2" > "$scratch/reports/views_FF.rpt"
}

check() {
  python3 scripts/check_views.py --views "$scratch/views" --corners SS FF --reports "$scratch/reports" \
    --final-sdc "$scratch/final.sdc" --same-pins "$scratch/other/loach_ptm_pins.csv" > "$scratch/check.log" 2>&1
}

# Slow and fast views in order, as timed flat
flat 311.0 181.0
views loach_ptm_slow.lib loach_ptm_fast.lib
check
expect "$([ $? -eq 0 ] && echo yes)" "ordered corners pass" "$scratch/check.log"

# Corners swapped
views loach_ptm_fast.lib loach_ptm_slow.lib
check
status=$?
expect "$([ $status -eq 1 ] && grep -q 'FF is not faster than SS on 2 of 2' "$scratch/check.log" && echo yes)" \
  "swapped corners fail" "$scratch/check.log"

# Fast view missing
views loach_ptm_slow.lib ""
check
status=$?
expect "$([ $status -eq 1 ] && grep -q 'loach_ptm_FF.lib is missing' "$scratch/check.log" && echo yes)" \
  "missing view fails" "$scratch/check.log"

# Fast view cut short
views loach_ptm_slow.lib loach_ptm_fast.lib
head -n 60 "$cases/loach_ptm_fast.lib" > "$scratch/views/loach_ptm_FF.lib"
check
status=$?
expect "$([ $status -eq 1 ] && grep -q 'did not read it cleanly' "$scratch/check.log" && echo yes)" \
  "truncated view fails" "$scratch/check.log"

# One arc of the fast view on the falling clock edge
views loach_ptm_slow.lib loach_ptm_fast.lib
sed -i '0,/timing_type : rising_edge;/s//timing_type : falling_edge;/' "$scratch/views/loach_ptm_FF.lib"
check
status=$?
expect "$([ $status -eq 1 ] && grep -q 'FF and SS differ in' "$scratch/check.log" && echo yes)" \
  "changed arc fails" "$scratch/check.log"

# Fast view 25 ps off its flat timing
flat 311.0 205.0
views loach_ptm_slow.lib loach_ptm_fast.lib
check
status=$?
expect "$([ $status -eq 1 ] && grep -q 'FF clk_core -> dac_ch0_therm0\[0\]: view 180.2 ps, flat 205.0 ps' "$scratch/check.log" && echo yes)" \
  "view off its flat timing fails" "$scratch/check.log"

# Flat reference of the fast view missing
flat 311.0 ""
check
status=$?
expect "$([ $status -eq 1 ] && grep -q 'views_FF.rpt is missing' "$scratch/check.log" && echo yes)" \
  "missing flat reference fails" "$scratch/check.log"

# Shift constraints with scan enable off
flat 311.0 181.0
views loach_ptm_slow.lib loach_ptm_fast.lib
sed -i 's/set_case_analysis 1 \[get_ports {scan_en}\]/set_case_analysis 0 [get_ports {scan_en}]/' \
  "$scratch/views/loach_ptm_shift.sdc"
check
status=$?
expect "$([ $status -eq 1 ] && grep -q 'loach_ptm_shift.sdc does not hold scan_en at 1' "$scratch/check.log" && echo yes)" \
  "shift constraints without scan fail" "$scratch/check.log"

# Functional constraints that differ from the database's own
views loach_ptm_slow.lib loach_ptm_fast.lib
sed -i 's/-max -add_delay/-max/' "$scratch/final.sdc"
check
status=$?
expect "$([ $status -eq 1 ] && grep -q 'loach_ptm_func.sdc differs from final.sdc at command 4' "$scratch/check.log" && echo yes)" \
  "changed functional constraints fail" "$scratch/check.log"

# Pin list missing
views loach_ptm_slow.lib loach_ptm_fast.lib
rm "$scratch/views/loach_ptm_pins.csv"
check
status=$?
expect "$([ $status -eq 1 ] && grep -q 'loach_ptm_pins.csv is missing' "$scratch/check.log" && echo yes)" \
  "missing pin list fails" "$scratch/check.log"

# An output pin carrying 18 fF of port wire, as B0 of run 15 did
views loach_ptm_slow.lib loach_ptm_fast.lib
sed -i -E '0,/direction : output;/{n;s/capacitance : [0-9.]+;/capacitance : 18.1539;/}' "$scratch/views/loach_ptm_SS.lib"
check
status=$?
expect "$([ $status -eq 1 ] && grep -q 'loach_ptm_SS.lib: 1 of [0-9]* outputs carry over 1 fF, such as .* at 18.15 fF' \
  "$scratch/check.log" && echo yes)" \
  "long port net fails" "$scratch/check.log"

# A pin on the wrong layer
views loach_ptm_slow.lib loach_ptm_fast.lib
sed -i 's/^reg_ack,output,signal,M5,/reg_ack,output,signal,M4,/' "$scratch/views/loach_ptm_pins.csv"
check
status=$?
expect "$([ $status -eq 1 ] && grep -q '1 pins disagree with loach_ptm.lef, such as reg_ack on M4' "$scratch/check.log" && echo yes)" \
  "pin on the wrong layer fails" "$scratch/check.log"

# A pin left out of the list and of the other revision's list
views loach_ptm_slow.lib loach_ptm_fast.lib
sed -i '/^clk_core,/d' "$scratch/views/loach_ptm_pins.csv"
check
status=$?
expect "$([ $status -eq 1 ] && grep -q '0 only in the list, 1 only in the abstract such as clk_core' "$scratch/check.log" \
  && grep -q 'differ in 1 pin names, such as clk_core' "$scratch/check.log" && echo yes)" \
  "missing pin fails" "$scratch/check.log"

# South pins moved north in the list and the abstract, but the abstract's box
# still starting at the old south edge
views loach_ptm_slow.lib loach_ptm_fast.lib
sed -i -E 's/^((clk_core|reg_ack),.*,south,[0-9.]+),0\.1$/\1,5.5/' "$scratch/views/loach_ptm_pins.csv"
sed -i -E 's/^(        RECT  [0-9.]+) 0 ([0-9.]+) 0\.2 ;/\1 5.4 \2 5.6 ;/' "$scratch/views/loach_ptm.lef"
check
status=$?
expect "$([ $status -eq 1 ] && grep -q '2 pins disagree with loach_ptm.lef, such as .* is a south pin but lies off that side' \
  "$scratch/check.log" && echo yes)" \
  "abstract box off the south pins fails" "$scratch/check.log"

finish
