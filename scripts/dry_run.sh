#!/usr/bin/env bash
# make -n of a target prints its commands and runs none
# GNU make runs a recipe line that holds $(MAKE) even under -n. This check
# runs make -n TARGET with a time bound, and fails if it runs out of time, if
# make fails, if the listing of the build folder (the CI logs aside) changed,
# or if the printed commands lack a line that each pattern names.
# Usage: scripts/dry_run.sh TARGET SECONDS PATTERN...
set -uo pipefail
cd "$(dirname "$0")/.."
target="$1"
bound="$2"
shift 2
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT
list_build() { [ -d build/ ] && find -L build/ -path build/ci -prune -o -printf '%p %s %T@\n' 2>/dev/null | sort; true; }
list_build > "$out/before"
timeout "$bound" make -n "$target" > "$out/printed" 2>&1
status=$?
list_build > "$out/after"
if [ "$status" -eq 124 ]; then
  echo "dry_run: FAIL, make -n $target ran longer than $bound s"; exit 1
elif [ "$status" -ne 0 ]; then
  tail -n 5 "$out/printed"; echo "dry_run: FAIL, make -n $target exited with $status"; exit 1
fi
if ! cmp -s "$out/before" "$out/after"; then
  diff "$out/before" "$out/after" | head -n 10
  echo "dry_run: FAIL, make -n $target changed the build folder"; exit 1
fi
for pattern in "$@"; do
  grep -q -- "$pattern" "$out/printed" || { echo "dry_run: FAIL, no printed line holds '$pattern'"; exit 1; }
done
echo "dry_run: PASS, make -n $target printed $(wc -l < "$out/printed") lines in $SECONDS s and changed nothing in build/"
