#!/usr/bin/env bash
# ============================================================================
# test_check_floorplan.sh  Floorplan check on good and bad inputs
# ============================================================================

set -uo pipefail

source "$(dirname "$0")/harness/expect.sh"

build=build/loach_ptm
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

check() {
  openroad -exit -no_init -python scripts/check_floorplan.py --floorplan "$1" --placed "$2" \
    --pending "${3:-signoff/pending}" > "$scratch/check.log" 2>&1
}

# Clean placement
check $build/scan.odb $build/global_place.odb
expect "$([ $? -eq 0 ] && echo yes)" "clean placement passes" "$scratch/check.log"

# One SRAM moved into the east strip
openroad -exit -no_init -python tests/cases/move_sram_east.py \
  $build/global_place.odb "$scratch/moved.odb" > "$scratch/move.log" 2>&1
check $build/scan.odb "$scratch/moved.odb"
status=$?
expect "$([ $status -eq 1 ] && grep -q 'reaches into the east strip' "$scratch/check.log" && echo yes)" \
  "SRAM in the east strip fails" "$scratch/check.log"

# A database that is not there
check $build/scan.odb "$scratch/missing.odb"
expect "$([ $? -ne 0 ] && grep -q 'cannot read' "$scratch/check.log" && echo yes)" \
  "missing database fails" "$scratch/check.log"

# Floorplan without its scan flops
check $build/pdn.odb $build/pdn.odb
expect "$([ $? -ne 0 ] && grep -q 'is not a scan flop' "$scratch/check.log" && echo yes)" \
  "plain flops fail" "$scratch/check.log"

# Utilization far below the target, with and without a pending row for it
openroad -exit -no_init -python tests/cases/drop_cells.py \
  $build/scan.odb "$scratch/sparse.odb" > "$scratch/drop.log" 2>&1
: > "$scratch/no_pending"
check "$scratch/sparse.odb" $build/global_place.odb "$scratch/no_pending"
expect "$([ $? -eq 1 ] && grep -q '^FAIL utilization' "$scratch/check.log" && echo yes)" \
  "utilization miss fails" "$scratch/check.log"
echo "floorplan_utilization  open" > "$scratch/listed"
check "$scratch/sparse.odb" $build/global_place.odb "$scratch/listed"
expect "$([ $? -eq 0 ] && grep -q '^OPEN utilization' "$scratch/check.log" && echo yes)" \
  "utilization miss listed as pending is open" "$scratch/check.log"

finish
