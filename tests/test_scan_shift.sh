#!/usr/bin/env bash
# ============================================================================
# test_scan_shift.sh  The scan shift simulation fails on broken chains
# ============================================================================

set -uo pipefail

source "$(dirname "$0")/harness/expect.sh"

netlist=${1:-build/loach_ptm/final.v}
chains=${2:-build/loach_ptm/scan_chains.txt}
work=${3:-build/checks/test_scan_shift}

rm -rf "$work"
mkdir -p "$work" || exit 1

run() {
  local name=$1
  shift
  bash scripts/scan_shift.sh --build "$work/$name" "$@" > "$work/$name.log" 2>&1
}

# Result line of one chain: chain clock flops inverted first_known compared mismatches
chain_line() {
  awk -v chain="$2" '$1 == chain && $2 ~ /^clk_/' "$work/$1.log"
}

break_case() {
  python3 tests/cases/scan_break_case.py "$netlist" "$chains" "$work/$1.v" "${@:2}" > "$work/$1.case.log" 2>&1 \
    || { cat "$work/$1.case.log"; echo "FAIL case $1 could not be written"; exit 1; }
}

# The netlist as built and two broken copies simulate side by side.
break_case cut cut 3 100
break_case swap swap 5 40 60
run clean --netlist "$netlist" --chains "$chains" &
clean=$!
run cut --netlist "$work/cut.v" --chains "$chains" &
cut=$!
run swap --netlist "$work/swap.v" --chains "$chains" &
swap=$!

# Netlist as built
wait $clean
expect "$([ $? -eq 0 ] && grep -q '^SCAN SHIFT PASS' "$work/clean.log" && echo yes)" \
  "netlist as built passes" "$work/clean.log" 25

# SI of the flop at position 100 of chain 3 left open: chain 3 stays
# unknown at scan_out, the other chains pass.
wait $cut
status=$?
line=$(chain_line cut 3)
expect "$([ $status -ne 0 ] && grep -q '^SCAN SHIFT FAIL: 1 of 17 chains' "$work/cut.log" \
  && [ "$(echo "$line" | awk '{print $5}')" = -1 ] && echo yes)" "open SI in chain 3 fails" "$work/cut.log" 25

# SI nets of positions 40 and 60 of chain 5 exchanged: the flops between
# them close a loop and the chain comes out 20 flops short.
wait $swap
status=$?
line=$(chain_line swap 5)
expect "$([ $status -ne 0 ] && grep -q '^SCAN SHIFT FAIL: 1 of 17 chains' "$work/swap.log" \
  && [ "$(echo "$line" | awk '{print $5}')" = "$(echo "$line" | awk '{print $3 - 20}')" ] && echo yes)" \
  "exchanged SI nets in chain 5 fail" "$work/swap.log" 25

# Record with a line that does not parse
sed '5s/^\([0-9]*\) *[0-9]*/\1 x/' "$chains" > "$work/unparsed.txt"
run unparsed --netlist "$netlist" --chains "$work/unparsed.txt"
expect "$([ $? -ne 0 ] && grep -q 'line 5 does not parse' "$work/unparsed.log" && echo yes)" \
  "record line that does not parse fails" "$work/unparsed.log" 25

# Record that is not there
run missing --netlist "$netlist" --chains "$work/missing.txt"
expect "$([ $? -ne 0 ] && grep -q 'chain record .* not found' "$work/missing.log" && echo yes)" \
  "missing record fails" "$work/missing.log" 25

finish
