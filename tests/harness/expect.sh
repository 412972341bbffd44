# ============================================================================
# expect.sh  Verdict lines and tally for the check tests
# ============================================================================

passes=0
failures=0

# Whole log, or its last LINES lines
show_log() {
  if [ -n "${2:-}" ]; then
    tail -"$2" "$1"
  else
    cat "$1"
  fi
}

# expect VERDICT LABEL LOG [LINES]
expect() {
  local verdict=$1 label=$2 log=$3 lines=${4:-}
  if [ "$verdict" = yes ]; then
    echo "PASS $label"
    passes=$((passes + 1))
  else
    echo "FAIL $label"
    show_log "$log" "$lines"
    failures=$((failures + 1))
  fi
}

finish() {
  echo "$passes passed, $failures failed"
  [ $failures -eq 0 ]
  exit
}
