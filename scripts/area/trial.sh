#!/usr/bin/env bash
# A trial build of the top of release 1.3, beside the flow's own
#
# Runs the top's stage scripts from the floorplan to the final database on the
# ECO's netlist and constraints, the recovered tile's views and release 1.1's
# pins, with the settings file and tool hook given, into OUT/dpa_top/STAGE,
# on a pinned number of threads. Each stage's log is kept; the run stops at
# the first stage that fails. The clock stage's settings may save the built
# tree (scripts/area/save_built.tcl), which the hold analysis reads.
#
# Environment: OUT, SETTINGS, HOOKS (empty for none), NETLIST, CONSTRAINTS,
# TILE_VIEWS, PIN_DEF, PLATFORM_DIR, THREADS, LAYOUT_RUN, REPAIR_CORNERS.

set -uo pipefail
cd "$(dirname "$0")/../.."
rm -rf "$OUT" && mkdir -p "$OUT/dpa_top"
stage() {
  local name=$1 script=$2
  shift 2
  mkdir -p "$OUT/dpa_top/$name"
  env DESIGN=dpa_top PLATFORM_DIR="$PLATFORM_DIR" LAYOUT_THREADS="$THREADS" NETLIST="$NETLIST" \
    SDC="$CONSTRAINTS/dpa_top.sdc" REPORT_SDC="$CONSTRAINTS/dpa_top.func.sdc" TILE_VIEWS="$TILE_VIEWS" \
    STAGE_ROOT="$OUT" LEVEL_SETTINGS="$SETTINGS" ${HOOKS:+STAGE_HOOKS="$HOOKS"} "$@" \
    $LAYOUT_RUN "$script" > "$OUT/dpa_top/$name/$name.log" 2>&1
  local status=$?
  echo "trial $(basename "$OUT"): $name exit $status"
  [ $status -eq 0 ] || exit 1
}
stage floorplan flow/dpa_top/floorplan.tcl PIN_DEF="$PIN_DEF"
stage global_place flow/common/global_place.tcl
stage place flow/common/place.tcl
stage clock flow/dpa_top/clock.tcl CORNERS="$REPAIR_CORNERS"
stage route flow/common/route.tcl CORNERS="$REPAIR_CORNERS"
stage eco flow/dpa_top/eco.tcl CORNERS="$REPAIR_CORNERS"
stage final flow/common/finish.tcl CORNERS="$REPAIR_CORNERS"
echo "trial $(basename "$OUT"): done"
