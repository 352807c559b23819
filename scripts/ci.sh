#!/usr/bin/env bash
# Landing checks

set -uo pipefail
cd "$(dirname "$0")/.."
threads="${THREADS:-8}"
logs=build/ci
mkdir -p "$logs"

# Check that a sign-off run ends with an accepted verdict
signoff_step() {
  local log="$logs/$1.signoff.log"
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  tail -n 1 "$log"
  [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# Run one step with its own log, and leave its verdict beside the log
step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "ci: start $name: $*"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "pass" > "$logs/$name.verdict"
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    echo "fail" > "$logs/$name.verdict"
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $logs/$name.log:"
    tail -n 20 "$logs/$name.log"
  fi
}

# Run the independent groups side by side
# The two function checks each build the bench and draw mutants, the ECO's
# and release 1.4's checks run the bench on their patched copies of the
# sources, and the layout
# group synthesizes, places and proves the tile, then checks the top's
# constraints and its floorplan on the placed tile's abstract. They share no
# build folder.
rm -f "$logs"/*.verdict
steps="dry-run model docs configs tile-function top-function eco-source eco-function fix-source fix-function tile-layout tile-equivalence top-synthesis top-early top-floorplan"
# make -n signoff prints the sign-off's commands and runs none, before anything is built
step dry-run scripts/dry_run.sh signoff 120 '^signoff run signoff/dpa_tile-rec.toml' \
  '^signoff run signoff/dpa_top-fix.toml' '^make -k checks-fix'
(
  step model make -s model-check
  step docs make -s docs
  step configs bash -c 'for config in signoff/dpa_tile.toml signoff/dpa_top.toml signoff/dpa_top-eco.toml \
    signoff/dpa_tile-rec.toml signoff/dpa_top-rec.toml signoff/dpa_top-area.toml signoff/dpa_top-fix.toml; do signoff validate "$config" || exit 1; done'
) &
step tile-function signoff_step tile-function signoff/dpa_tile.toml --only lock,design,bench,coverage,mutants &
step top-function signoff_step top-function signoff/dpa_top.toml --only lock,design,bench,coverage,mutants &
(
  step eco-source make eco-source
  step eco-function signoff_step eco-function signoff/dpa_top-eco.toml --only lock,design,bench
) &
(
  step fix-source make fix-source
  step fix-function signoff_step fix-function signoff/dpa_top-fix.toml --only lock,design,bench
) &
(
  step tile-layout make layout-ci THREADS="$threads"
  step tile-equivalence make equiv LEVEL=dpa_tile THREADS="$threads" NETLIST=build/dpa_tile/place/dpa_tile.v
  step top-synthesis make synth LEVEL=dpa_top THREADS="$threads"
  step top-early signoff_step top-early signoff/dpa_top.toml --early build/dpa_top/synth/dpa_top.v
  step top-floorplan make layout-ci-top THREADS="$threads"
) &
wait

# Count the verdicts; a step that left none failed
passed=0
failed=0
for name in $steps; do
  if [ "$(cat "$logs/$name.verdict" 2>/dev/null)" = "pass" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "ci: failed step: $name"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
