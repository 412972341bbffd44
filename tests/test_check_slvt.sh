#!/usr/bin/env bash
# ============================================================================
# test_check_slvt.sh  The SLVT share check passes twice and fails thrice
# ============================================================================

set -uo pipefail

source "$(dirname "$0")/harness/expect.sh"

database=${1:-build/loach_ptm/final.odb}
work=${2:-build/checks/test_slvt}

rm -rf "$work"
mkdir -p "$work" || exit 1

check() {
  openroad -exit -no_init -python scripts/check_slvt.py --database "$1" > "$work/check.log" 2>&1
}

make_case() {
  openroad -exit -no_init -python tests/cases/slvt_share_case.py "$database" "$work/$1.odb" "$1" \
    > "$work/$1.log" 2>&1 || { cat "$work/$1.log"; echo "FAIL case $1 could not be written"; exit 1; }
}

# Database as built
check "$database"
expect "$([ $? -eq 0 ] && grep -q '^PASS SLVT share' "$work/check.log" && echo yes)" \
  "database as built passes" "$work/check.log"

# Exactly at the cap
make_case cap
check "$work/cap.odb"
expect "$([ $? -eq 0 ] && grep -q '^PASS SLVT share' "$work/check.log" && echo yes)" \
  "share at exactly 28% passes" "$work/check.log"

# One cell over the cap
make_case over
check "$work/over.odb"
expect "$([ $? -eq 1 ] && grep -q '^FAIL SLVT share .* is over 28%' "$work/check.log" && echo yes)" \
  "one SLVT cell over 28% fails" "$work/check.log"

# A master with no flavour
make_case unknown
check "$work/unknown.odb"
expect "$([ $? -eq 1 ] && grep -q 'no threshold flavour for spare_cell' "$work/check.log" && echo yes)" \
  "cell of unknown flavour fails" "$work/check.log"

# A database that is not there
check "$work/missing.odb"
expect "$([ $? -ne 0 ] && grep -q 'cannot read' "$work/check.log" && echo yes)" \
  "missing database fails" "$work/check.log"

finish
