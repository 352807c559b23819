#!/usr/bin/env bash
# Flat timing of the whole block, by mode and corner

set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "flat_timing: FAIL, $*"
  exit 1
}

# Check the inputs, which only a routed top and its sign-off run give
missing=""
for input in $TOP_NETLIST $TOP_SPEF_PATTERN $BLOCK_NETLIST $BLOCK_SPEF_PATTERN; do
  for corner in $TIMING_CORNERS; do
    file=${input//CORNER/$corner}
    [ -s "$file" ] || missing="$missing $file"
  done
done
[ -z "$missing" ] || fail "the inputs are missing:$(printf ' %s' $(printf '%s\n' $missing | sort -u))"
rm -rf "$OUT"
mkdir -p "$OUT"

# Time each mode and corner in a session of its own
failed=""
for mode in $TIMING_MODES; do
  for corner in $TIMING_CORNERS; do
    log="$OUT/${mode}_$corner.log"
    echo "flat_timing: $mode at $corner"
    start=$SECONDS
    MODE=$mode CORNER=$corner SDC=${CONSTRAINTS:-constraints}/$TOP.$mode.sdc \
      TOP_SPEF=${TOP_SPEF_PATTERN//CORNER/$corner} BLOCK_SPEF=${BLOCK_SPEF_PATTERN//CORNER/$corner} \
      $LAYOUT_RUN scripts/flat_timing/flat_timing.tcl 2>&1 | tee "$log" | grep --line-buffered -E '^(load|flat_timing):'
    status=${PIPESTATUS[0]}
    echo "flat_timing: $mode at $corner took $((SECONDS - start)) s"
    verdict=$(grep -E "^flat_timing: (PASS|FAIL) in $mode at $corner" "$log" | tail -n 1)
    if [ "$status" -ne 0 ] || [ -z "$verdict" ]; then
      tail -n 10 "$log"
      failed="$failed $mode/$corner (no verdict, exit code $status, log $log)"
    elif [ "$verdict" != "flat_timing: PASS in $mode at $corner" ]; then
      failed="$failed $mode/$corner"
    fi
  done
done

[ -z "$failed" ] || fail "in$failed"
echo "flat_timing: PASS in $TIMING_MODES at $TIMING_CORNERS"
