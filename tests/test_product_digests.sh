#!/usr/bin/env bash
# ============================================================================
# test_product_digests.sh  The digest comparison passes on a rebuilt product
#                          and fails on a changed, missing or unread one
# ============================================================================

set -uo pipefail

source "$(dirname "$0")/harness/expect.sh"

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
gds() { python3 tests/cases/digests/make_gds.py "$@"; }

# A revision folder with all four products
revision() {
  rm -rf "$scratch/rev"
  mkdir -p "$scratch/rev"
  printf 'odb bytes\n' > "$scratch/rev/final.odb"
  printf 'module loach_ptm;\nendmodule\n' > "$scratch/rev/final.v"
  printf '*SPEF "IEEE 1481-1998"\n*DATE "%s"\n*D_NET n1 0.1\n' "${1:-Mon Dec 21 10:00:00 2026}" \
    > "$scratch/rev/final.spef"
  gds "$scratch/rev/final.gds" 2026,12,21,10,0,0 100
}

check() {
  python3 scripts/product_digests.py rev="$scratch/rev" --check "$scratch/list" > "$scratch/log" 2>&1
}

revision
python3 scripts/product_digests.py rev="$scratch/rev" --write > "$scratch/list" 2> "$scratch/log"
expect "$([ $? -eq 0 ] && [ "$(wc -l < "$scratch/list")" -eq 4 ] && echo yes)" "four digests written" "$scratch/log"

# Rebuilt with new dates only
revision "Tue Dec 22 11:00:00 2026"
gds "$scratch/rev/final.gds" 2026,12,22,11,30,0 100
check
expect "$([ $? -eq 0 ] && grep -q '^PASS product digests: 4 products' "$scratch/log" && echo yes)" \
  "new GDS and SPEF dates pass" "$scratch/log"

# A changed GDS shape
revision
gds "$scratch/rev/final.gds" 2026,12,21,10,0,0 101
check
expect "$([ $? -ne 0 ] && grep -q '^FAIL rev final.gds: differs' "$scratch/log" && echo yes)" \
  "a moved GDS point fails" "$scratch/log"

# A GDS without its end record
revision
gds "$scratch/rev/final.gds" 2026,12,21,10,0,0 100 noend
check
expect "$([ $? -ne 0 ] && grep -q 'no ENDLIB' "$scratch/log" && echo yes)" "a cut GDS fails" "$scratch/log"

# A changed SPEF value, a SPEF without its date
revision
sed -i 's/0.1/0.2/' "$scratch/rev/final.spef"
check
expect "$([ $? -ne 0 ] && grep -q '^FAIL rev final.spef: differs' "$scratch/log" && echo yes)" \
  "a changed SPEF value fails" "$scratch/log"
revision
sed -i '/^\*DATE/d' "$scratch/rev/final.spef"
check
expect "$([ $? -ne 0 ] && grep -q 'no \*DATE line' "$scratch/log" && echo yes)" "a SPEF without a date fails" "$scratch/log"

# A changed database, a missing netlist
revision
printf 'odb bytes!\n' > "$scratch/rev/final.odb"
check
expect "$([ $? -ne 0 ] && grep -q '^FAIL rev final.odb: differs' "$scratch/log" && echo yes)" \
  "a changed database fails" "$scratch/log"
revision
rm "$scratch/rev/final.v"
check
expect "$([ $? -ne 0 ] && grep -q 'final.v: missing' "$scratch/log" && echo yes)" "a missing netlist fails" "$scratch/log"

# A revision that the list does not name, a list line that cannot be read
revision
python3 scripts/product_digests.py other="$scratch/rev" --check "$scratch/list" > "$scratch/log" 2>&1
expect "$([ $? -ne 0 ] && grep -q '^FAIL other: not in' "$scratch/log" && echo yes)" \
  "a revision missing from the list fails" "$scratch/log"
cp "$scratch/list" "$scratch/list.good"
echo "rev final.odb deadbeef" >> "$scratch/list"
check
expect "$([ $? -ne 0 ] && grep -q 'cannot read' "$scratch/log" && echo yes)" "an unread list line fails" "$scratch/log"
cp "$scratch/list.good" "$scratch/list"

finish
