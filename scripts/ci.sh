#!/usr/bin/env bash
# Landing checks

set -uo pipefail
cd "$(dirname "$0")/.."
threads="${THREADS:-4}"
passed=0
failed=0
failures=""

# Run one step and count it
step() {
  local name="$1"
  shift
  echo "ci: step $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: step $name FAILED after $((SECONDS - start)) s"
  fi
}

# Check that a sign-off run ends with an accepted verdict
signoff_step() {
  local log="build/ci/$1.log"
  shift
  mkdir -p build/ci
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

step model make -s model-check
step tile-function signoff_step tile-function signoff/dpa_tile.toml --only lock,design,bench,mutants
step top-function signoff_step top-function signoff/dpa_top.toml --only lock,design,bench,mutants
step docs make -s docs
step tile-layout make layout-ci THREADS="$threads"
step tile-equivalence make equiv LEVEL=dpa_tile THREADS="$threads" NETLIST=build/dpa_tile/place/dpa_tile.v
step top-synthesis make synth LEVEL=dpa_top THREADS="$threads"
step top-early signoff_step top-early signoff/dpa_top.toml --early build/dpa_top/synth/dpa_top.v

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
