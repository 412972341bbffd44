#!/usr/bin/env bash
# ============================================================================
# test_eco1_stages.sh  ECO 1 patch and merge steps on bad inputs
# ============================================================================

set -uo pipefail

source "$(dirname "$0")/harness/expect.sh"

start=${1:-build/loach_ptm}
revision=${2:-build/loach_ptm_eco1}
work=${3:-build/checks/test_eco1_stages}
liberty=("${@:4}")

rm -rf "$work"
mkdir -p "$work" || exit 1

# Release 1.0's own netlist against its own database: no register changes
(openroad -exit -no_init -threads 1 -python eco/eco1_patch.py --database "$start/final.odb" \
  --netlist "$start/synth.v" --liberty "${liberty[@]}" --expect 1 --patch "$work/none.tcl"; exit $?) \
  > "$work/none.log" 2>&1
status=$?
expect "$([ $status -ne 0 ] && grep -q '^registers: .* 0 changed' "$work/none.log" \
  && grep -q '0 changed registers, 1 expected' "$work/none.log" && [ ! -s "$work/none.tcl" ] && echo yes)" \
  "unchanged netlist finds no changed register and fails" "$work/none.log"

# The ECO's routed block against the unpatched start
(openroad -exit -no_init -threads 1 -python eco/eco1_merge.py --patched "$start/final.odb" \
  --routed "$revision/routed.odb" --touched "$revision/rerouted_nets.txt" --output "$work/merged.odb"; exit $?) \
  > "$work/unpatched.log" 2>&1
status=$?
expect "$([ $status -eq 1 ] && grep -q '^FAIL net eco1_net_0 is in one block only' "$work/unpatched.log" \
  && grep -q '^FAIL merge: ' "$work/unpatched.log" && [ ! -e "$work/merged.odb" ] && echo yes)" \
  "routed block against the unpatched start fails" "$work/unpatched.log"

# A touched net list that leaves out a rerouted net
grep -v '^eco1_net_0$' "$revision/rerouted_nets.txt" > "$work/short_list.txt"
(openroad -exit -no_init -threads 1 -python eco/eco1_merge.py --patched "$revision/apply.odb" \
  --routed "$revision/routed.odb" --touched "$work/short_list.txt" --output "$work/merged.odb"; exit $?) \
  > "$work/short_list.log" 2>&1
status=$?
expect "$([ $status -eq 1 ] && grep -q '^FAIL net eco1_net_0 has other wires' "$work/short_list.log" && echo yes)" \
  "rerouted net missing from the touched list fails" "$work/short_list.log"

finish
