#!/usr/bin/env bash
# ============================================================================
# test_reset_xsim.sh  The reset simulation fails on broken RTL copies
# ============================================================================

set -uo pipefail

source "$(dirname "$0")/harness/expect.sh"

cd "$(dirname "$0")/.." || exit 1

work=build/reset_xsim/test

rm -rf "$work"
mkdir -p "$work"

# Copy the RTL, apply one edit and make sure that it took
patched_rtl() {
  local name=$1 file=$2 edit=$3
  mkdir -p "$work/$name"
  cp rtl/*.sv "$work/$name/"
  sed -i "$edit" "$work/$name/$file"
  if cmp -s "rtl/$file" "$work/$name/$file"; then
    echo "edit of $file for $name did not apply"
    return 1
  fi
}

run() {
  local name=$1
  shift
  bash scripts/reset_xsim.sh --build "$work/$name/build" "$@" > "$work/$name.log" 2>&1
}

# Clean RTL
mkdir -p "$work/clean"
run clean
expect "$([ $? -eq 0 ] && tail -1 "$work/clean.log" | grep -qx 'RESET XSIM PASS' && echo yes)" \
  "clean RTL passes" "$work/clean.log" 15

# pm_ output flops without their reset
patched_rtl phase_reset ptm_chain_back.sv "/phase[01] *<= '0;/d" || exit 1
run phase_reset --rtl "$work/phase_reset"
status=$?
expect "$([ $status -ne 0 ] && grep -q 'pm_ch0_phase0 is .*x' "$work/phase_reset.log" && echo yes)" \
  "pm_ output flops without reset fail" "$work/phase_reset.log" 15

# Chain gates that stay shut in reset
patched_rtl gate_shut ptm_chain_ctrl.sv "s/assign gate_enable = running || !rst_n;/assign gate_enable = running;/" || exit 1
run gate_shut --rtl "$work/gate_shut"
status=$?
expect "$([ $status -ne 0 ] && grep -q 'gate passed 0 clock edges' "$work/gate_shut.log" && echo yes)" \
  "chain gates shut in reset fail" "$work/gate_shut.log" 15

# Acknowledge not held low before clk_core runs
patched_rtl ack_mask loach_ptm.sv "s/core_acknowledge \&\& port_early_rst_n \&\& port_rst_n/core_acknowledge \&\& port_rst_n/" || exit 1
run ack_mask --rtl "$work/ack_mask"
status=$?
expect "$([ $status -ne 0 ] && grep -q 'FAIL reg_first_core_late' "$work/ack_mask.log" && echo yes)" \
  "acknowledge unmasked before clk_core runs fails" "$work/ack_mask.log" 15

# RTL that does not compile
patched_rtl broken ptm_encoder.sv "s/^endmodule\$//" || exit 1
run broken --rtl "$work/broken"
status=$?
expect "$([ $status -ne 0 ] && grep -q 'RESET XSIM FAIL: compile error' "$work/broken.log" && echo yes)" \
  "compile error fails" "$work/broken.log" 15

finish
