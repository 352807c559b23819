#!/usr/bin/env bash
# scan_en settling time across the flat block

set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "scan_en_settle: FAIL, $*"
  exit 1
}

# Check the inputs, where CORNER in a name stands for each corner
missing=""
for input in $SDC $TOP_NETLIST $TOP_SPEF_PATTERN $BLOCK_NETLIST $BLOCK_SPEF_PATTERN; do
  for corner in $SETTLE_CORNERS; do
    file=${input//CORNER/$corner}
    [ -s "$file" ] || missing="$missing $file"
  done
done
[ -z "$missing" ] || fail "the inputs are missing:$(printf ' %s' $(printf '%s\n' $missing | sort -u))"
rm -rf "$OUT"
mkdir -p "$OUT"

# Time each corner in a session of its own
failed=""
results=""
for corner in $SETTLE_CORNERS; do
  log="$OUT/scan_en_$corner.log"
  echo "scan_en_settle: loading the block at $corner"
  start=$SECONDS
  CORNER=$corner TOP_SPEF=${TOP_SPEF_PATTERN//CORNER/$corner} BLOCK_SPEF=${BLOCK_SPEF_PATTERN//CORNER/$corner} \
    timeout "${SETTLE_TIMEOUT_S:-1800}" $LAYOUT_RUN scripts/scan_shift/scan_en_settle.tcl 2>&1 \
    | tee "$log" | grep --line-buffered -E '^(load|scan_en_settle):'
  status=${PIPESTATUS[0]}
  echo "scan_en_settle: $corner took $((SECONDS - start)) s"
  result=$(grep -E "^scan_en_settle: worst arrival [0-9.]+ ns at .*, [1-9][0-9]* loads reached, at $corner\$" "$log" | tail -n 1)
  if [ "$status" -ne 0 ] || [ -z "$result" ]; then
    grep -E '^(Error|\[ERROR)' "$log" | tail -n 5
    failed="$failed $corner (no result, exit code $status, log $log)"
  else
    results="$results$result"$'\n'
  fi
done

printf '%s' "$results"
[ -z "$failed" ] || fail "at$failed"
echo "scan_en_settle: PASS at $SETTLE_CORNERS"
