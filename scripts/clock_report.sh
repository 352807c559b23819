#!/usr/bin/env bash
# Clock insertion and skew report of one level or of the flat block

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "clock_report: FAIL, $*"
  exit 1
}

# Check the inputs, where CORNER in a name stands for each corner
missing=""
for input in $INPUTS; do
  for corner in $CLOCK_CORNERS; do
    file=${input//CORNER/$corner}
    [ -s "$file" ] || missing="$missing $file"
  done
done
[ -z "$missing" ] || fail "the inputs are missing:$(printf ' %s' $(printf '%s\n' $missing | sort -u))"
rm -rf "$OUT"
mkdir -p "$OUT"

# Time each corner in a session of its own
failed=""
for corner in $CLOCK_CORNERS; do
  echo "clock_report: corner $corner"
  log="$OUT/clock_$corner.log"
  spef=${SPEF_PATTERN:-}
  top_spef=${TOP_SPEF_PATTERN:-}
  block_spef=${BLOCK_SPEF_PATTERN:-}
  CORNER=$corner SPEF=${spef//CORNER/$corner} \
    TOP_SPEF=${top_spef//CORNER/$corner} BLOCK_SPEF=${block_spef//CORNER/$corner} \
    $LAYOUT_RUN scripts/clock_report.tcl 2>&1 | tee "$log" | grep --line-buffered -E '^(load|clock_report):'
  status=${PIPESTATUS[0]}
  verdict=$(grep -E "^clock_report: (PASS|FAIL) at $corner" "$log" | tail -n 1)
  if [ "$status" -ne 0 ] || [ -z "$verdict" ]; then
    tail -n 10 "$log"
    failed="$failed $corner (no verdict, exit code $status, log $log)"
  elif [ "$verdict" != "clock_report: PASS at $corner" ]; then
    failed="$failed $corner"
  fi
done

[ -z "$failed" ] || fail "at$failed"
echo "clock_report: PASS at $CLOCK_CORNERS"
