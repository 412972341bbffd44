#!/usr/bin/env bash
# ============================================================================
# test_signoff_figures.sh  scripts/signoff_figures.py on a good report and
#                          on bad inputs, each of which must fail
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

good=tests/cases/signoff_figures/report.json
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

expect() {
  local want=$1 label=$2
  shift 2
  python3 scripts/signoff_figures.py "$@" > "$work/out" 2> "$work/err"
  local rc=$?
  if { [ "$want" = pass ] && [ $rc -eq 0 ]; } || { [ "$want" = fail ] && [ $rc -ne 0 ]; }; then
    echo "ok   $label"
  else
    echo "FAIL $label (exit $rc)"; cat "$work/err"; failures=$((failures + 1))
  fi
}

# A good report gives every row with its figures
expect pass "good report" Case="$good"
grep -q "^Setup at SS, func (ps) *+10.1" "$work/out" || { echo "FAIL good report: setup row"; failures=$((failures + 1)); }
grep -q "^Static drop VSS *0.743%" "$work/out" || { echo "FAIL good report: VSS drop row"; failures=$((failures + 1)); }

# Bad inputs
expect fail "no argument"
expect fail "argument without a name" "$good"
expect fail "missing file" Case="$work/none.json"
echo "not json" > "$work/text.json"
expect fail "file that is not JSON" Case="$work/text.json"
python3 -c "import json,sys; r=json.load(open('$good')); del r['figures']['vias']; json.dump(r, open('$work/novias.json','w'))"
expect fail "missing figure" Case="$work/novias.json"
python3 -c "import json,sys; r=json.load(open('$good')); r['checks']['ir']['items'][1]['text']='n/a'; json.dump(r, open('$work/nodrop.json','w'))"
expect fail "drop line not read" Case="$work/nodrop.json"
python3 -c "import json,sys; r=json.load(open('$good')); r['checks']['ir']['items']=r['checks']['ir']['items'][:1]; json.dump(r, open('$work/novss.json','w'))"
expect fail "no VSS drop item" Case="$work/novss.json"
python3 -c "import json,sys; r=json.load(open('$good')); del r['verdict']; json.dump(r, open('$work/noverdict.json','w'))"
expect fail "no verdict" Case="$work/noverdict.json"

if [ $failures -ne 0 ]; then
  echo "test_signoff_figures: $failures failed"
  exit 1
fi
echo "test_signoff_figures: all passed"
