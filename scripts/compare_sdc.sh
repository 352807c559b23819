#!/usr/bin/env bash
# Hand-off constraints against the source files

set -uo pipefail
cd "$(dirname "$0")/.."
level=$1
mode=$2
corner=$3
source_sdc=$4
handoff_sdc=$5
view_dir=$6

fail() {
  echo "compare_sdc: FAIL $level $mode at $corner, $*"
  exit 1
}

# Time the final database with each file in a session of its own
time_with() {
  DESIGN=$level PLATFORM_DIR=$PLATFORM_DIR LAYOUT_THREADS=1 SDC=${CONSTRAINTS:-constraints}/$level.func.sdc \
    VIEW_STAGE=${STAGE:-final} \
    VIEW_DIR=$view_dir VIEW=timing MODE=$mode CORNER=$corner TIMING_SDC=$1 \
    $LAYOUT_RUN flow/common/views.tcl 2>&1 | grep '^views: timing' | tail -n 1
}

[ -s "$handoff_sdc" ] || fail "$handoff_sdc is missing"
grep -Eq '^[[:space:]]*source[[:space:]]|at_mean_arrival|mean_clock_arrival' "$handoff_sdc" && fail "$handoff_sdc still calls the helper"
source_line=$(time_with "$source_sdc")
handoff_line=$(time_with "$handoff_sdc")
[ -n "$source_line" ] || fail "no timing from $source_sdc"
[ -n "$handoff_line" ] || fail "no timing from $handoff_sdc"
read -r source_setup source_hold < <(echo "$source_line" | sed -E 's/.* setup (-?[0-9.]+) hold (-?[0-9.]+) .*/\1 \2/')
read -r handoff_setup handoff_hold < <(echo "$handoff_line" | sed -E 's/.* setup (-?[0-9.]+) hold (-?[0-9.]+) .*/\1 \2/')
[ -n "$source_hold" ] && [ -n "$handoff_hold" ] || fail "unparsed lines: $source_line / $handoff_line"

# Judge equal at the printed tenth of a ps
figures="setup $source_setup / $handoff_setup ps, hold $source_hold / $handoff_hold ps (source / hand-off)"
if [ "$source_setup" = "$handoff_setup" ] && [ "$source_hold" = "$handoff_hold" ]; then
  echo "compare_sdc: PASS $level $mode at $corner, $figures"
else
  fail "$figures"
fi
