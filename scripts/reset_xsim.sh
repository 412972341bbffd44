#!/usr/bin/env bash
# ============================================================================
# reset_xsim.sh  Four-state reset simulation of loach_ptm in Icarus
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=""
rtl_dir=""
build=""
jobs=${RESET_XSIM_JOBS:-4}

fail() {
  echo "RESET XSIM FAIL: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$(realpath -m "${2:?--netlist needs a file}"); shift 2 ;;
    --rtl)     rtl_dir=$(realpath -m "${2:?--rtl needs a folder}"); shift 2 ;;
    --build)   build=$(realpath -m "${2:?--build needs a folder}"); shift 2 ;;
    *)         fail "unknown argument $1 (use --netlist FILE.v, --rtl DIR, --build DIR)" ;;
  esac
done

cd "$root" || fail "cannot enter $root"

if [ -z "$build" ]; then
  build=$root/build/reset_xsim/${netlist:+netlist}
  build=${build%/}
fi

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

mkdir -p "$build" || fail "cannot create $build"
rm -f "$build"/*.log "$build"/*.status "$build"/sim.vvp

# ============================================================================
# Sources
# ============================================================================

bench=tests/reset_xsim/loach_ptm_reset_tb.sv
models=(sim/fakeram_256x64.sv sim/ICGx1_ASAP7_75t_L.v)
defines=()

if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "netlist $netlist not found"

  # The kit ships Verilog for its RVT cells only, so the LVT cells of the
  # netlist are modelled from their Liberty functions.
  liberty=("${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/lib/NLDM/*_LVT_TT_*)
  [ -f "${liberty[0]}" ] || fail "no LVT Liberty under \$FLOW_HOME/platforms/asap7/lib/NLDM"
  python3 scripts/liberty_cell_models.py --netlist "$netlist" --output "$build/cells.v" \
    --skip ICGx1_ASAP7_75t_L --skip fakeram_256x64 "${liberty[@]}" > "$build/cells.log" 2>&1 \
    || { cat "$build/cells.log"; fail "cell models could not be generated"; }

  # The bench probes eight clock gates by their instance names
  gates=$(grep -cE '^\s*ICGx1_ASAP7_75t_L\s' "$netlist")
  [ "$gates" -eq 8 ] || fail "netlist has $gates clock gates, the bench probes 8"

  sources=("$netlist" "$build/cells.v")
  defines=(-DNETLIST)
  echo "reset xsim: netlist $netlist"
else
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read the file list of design.json"
  sources=()
  for file in $files; do
    if [ -n "$rtl_dir" ]; then
      sources+=("$rtl_dir/$(basename "$file")")
    else
      sources+=("$file")
    fi
  done
  for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "RTL file $file not found"
  done
  echo "reset xsim: RTL from ${rtl_dir:-rtl}"
fi

# ============================================================================
# Compile
# ============================================================================

start=$(date +%s)
timeout 1200 iverilog -g2012 "${defines[@]}" -s loach_ptm_reset_tb -o "$build/sim.vvp" \
  "$bench" "${models[@]}" "${sources[@]}" > "$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v "sorry: constant selects" "$build/compile.log" | head -20
  [ $status -eq 124 ] && fail "compile timed out"
  fail "compile error (see $build/compile.log)"
fi
echo "compiled in $(( $(date +%s) - start )) s"

# ============================================================================
# Runs
# ============================================================================

# Name, then plusargs. The late run starts clk_reg 9.5 ns after time 0, so
# the core leaves reset before the bridge has seen a clk_reg edge. The
# no_core_clock run starts clk_core at 100 ns, after rst_reg_n is released.
runs=(
  "together_known       +order=together   +fe=known"
  "together_fe_x_reset  +order=together   +fe=x_reset"
  "together_fe_x        +order=together   +fe=x"
  "core_first_known     +order=core_first +fe=known"
  "core_first_fe_x      +order=core_first +fe=x_reset"
  "reg_first_known      +order=reg_first  +fe=known"
  "reg_first_fe_x       +order=reg_first  +fe=x_reset"
  "together_late_reg    +order=together   +fe=known +reg_start_ps=9500"
  "reg_first_core_late  +order=reg_first  +fe=known +core_start_ps=100000"
)

simulate() {
  local name=$1
  shift
  local begin=$(date +%s)
  timeout 1200 vvp -n "$build/sim.vvp" "$@" > "$build/$name.log" 2>&1
  local status=$?
  echo "$status $(( $(date +%s) - begin ))" > "$build/$name.status"
}

for run in "${runs[@]}"; do
  read -r name plusargs <<< "$run"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  simulate $name $plusargs &
done
wait

# ============================================================================
# Verdict
# ============================================================================

passed=0
failed=()
for run in "${runs[@]}"; do
  read -r name _ <<< "$run"
  read -r status seconds < "$build/$name.status" 2>/dev/null || { status=missing; seconds=0; }
  verdict=$(grep -E '^RESET XSIM (PASS|FAIL)' "$build/$name.log" 2>/dev/null | tail -1)
  if [ "$status" = 0 ] && [ "$verdict" = "RESET XSIM PASS" ]; then
    passed=$((passed + 1))
    printf "PASS %-20s %4d s\n" "$name" "$seconds"
  else
    [ "$status" = 124 ] && verdict="time-out"
    [ -z "$verdict" ] && verdict="no verdict, exit status $status"
    failed+=("$name")
    printf "FAIL %-20s %4d s  %s\n" "$name" "$seconds" "$verdict"
    grep -E '^  error' "$build/$name.log" | head -5
  fi
done

echo "${passed} passed, ${#failed[@]} failed"
if [ ${#failed[@]} -ne 0 ]; then
  fail "${failed[*]}"
fi
echo "RESET XSIM PASS"
