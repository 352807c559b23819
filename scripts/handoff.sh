#!/usr/bin/env bash
# Hand-off set of both levels

set -uo pipefail
cd "$(dirname "$0")/.."
corners="SS TT FF"
modes="func shift capture"
jobs=${JOBS:-4}
failed=""

fail() {
  echo "handoff: FAIL, $*"
  exit 1
}

# Folders of each level's views and final database
# TOP_VIEWS, TOP_FINAL, TOP_STAGE and TOP_CONSTRAINTS name another build of
# the top, such as a functional ECO on the released one, and TILE_VIEWS,
# TILE_FINAL and TILE_STAGE another build of the tile, such as its leakage
# recovery. A stage is read from the level's own folder.
views_of() {
  if [ "$1" = dpa_top ]; then echo "${TOP_VIEWS:-$BUILD/dpa_top/views}"; else echo "${TILE_VIEWS:-$BUILD/$1/views}"; fi
}
final_of() {
  if [ "$1" = dpa_top ]; then echo "${TOP_FINAL:-$BUILD/dpa_top/final}"; else echo "${TILE_FINAL:-$BUILD/$1/final}"; fi
}
stage_of() {
  if [ "$1" = dpa_top ]; then echo "${TOP_STAGE:-final}"; else echo "${TILE_STAGE:-final}"; fi
}
constraints_of() {
  if [ "$1" = dpa_top ]; then echo "${TOP_CONSTRAINTS:-constraints}"; else echo constraints; fi
}
TILE_STAGE=${TILE_STAGE:-final}
TOP_STAGE=${TOP_STAGE:-final}
TOP_CONSTRAINTS=${TOP_CONSTRAINTS:-constraints}
export -f stage_of constraints_of
export TOP_STAGE TOP_CONSTRAINTS TILE_STAGE
if [ -n "${TILE_VIEWS:-}" ]; then
  export TILE_VIEWS
fi

# Copy the built views and the final database of each level
for level in dpa_tile dpa_top; do
  views=$(views_of $level)
  out=$OUT/$level
  rm -rf "$out"
  mkdir -p "$out"
  files="$views/$level.v $views/$level.lef $views/$level.gds $(final_of $level)/$level.odb"
  for corner in $corners; do
    files="$files $views/${level}_$corner.lib $views/${level}_$corner.spef"
  done
  for file in $files; do
    [ -s "$file" ] || fail "$file is missing"
    cp "$file" "$out/"
  done
  echo "handoff: copied $(echo $files | wc -w) views of $level"
done

# Write each mode's constraints at each corner, four sessions at a time
for level in dpa_tile dpa_top; do
  for mode in $modes; do
    for corner in $corners; do
      echo "$level $mode $corner"
    done
  done
done > "$OUT/sessions.txt"
xargs -P "$jobs" -L 1 bash -c 'DESIGN=$0 PLATFORM_DIR=$PLATFORM_DIR LAYOUT_THREADS=1 SDC=$(constraints_of $0)/$0.func.sdc \
  VIEW_STAGE=$(stage_of $0) VIEW_DIR=$OUT/$0 VIEW=sdc MODE=$1 CORNER=$2 $LAYOUT_RUN flow/common/views.tcl \
  > $OUT/$0/sdc_$1_$2.log 2>&1; grep "^views: wrote" $OUT/$0/sdc_$1_$2.log' < "$OUT/sessions.txt"

# Compare each written file with its source files on the final database
export PLATFORM_DIR LAYOUT_RUN
xargs -P "$jobs" -L 1 bash -c 'STAGE=$(stage_of $0) CONSTRAINTS=$(constraints_of $0) \
  scripts/compare_sdc.sh $0 $1 $2 $(constraints_of $0)/$0.$1.sdc $OUT/$0/$0.$1.$2.sdc $OUT/$0' \
  < "$OUT/sessions.txt" | tee "$OUT/compare_sdc.txt"
expected=$(wc -l < "$OUT/sessions.txt")
passed=$(grep -c '^compare_sdc: PASS' "$OUT/compare_sdc.txt")
[ "$passed" -eq "$expected" ] || failed="$failed constraints ($passed of $expected files time as their sources)"
rm -f "$OUT"/*/*.log

# Report the block's clock from the hand-off netlists and parasitics
rm -rf "$OUT/clock"
TOP=dpa_top BLOCK=dpa_tile TOP_NETLIST=$OUT/dpa_top/dpa_top.v TOP_SPEF_PATTERN=$OUT/dpa_top/dpa_top_CORNER.spef \
  BLOCK_NETLIST=$OUT/dpa_tile/dpa_tile.v BLOCK_SPEF_PATTERN=$OUT/dpa_tile/dpa_tile_CORNER.spef \
  INPUTS="$OUT/dpa_top/dpa_top.v $OUT/dpa_top/dpa_top_CORNER.spef $OUT/dpa_tile/dpa_tile.v $OUT/dpa_tile/dpa_tile_CORNER.spef" \
  SDC=$(constraints_of dpa_top)/dpa_top.func.sdc OUT=$OUT/clock CLOCK_CORNERS="SS FF" THREADS=$THREADS \
  scripts/clock_report.sh > "$OUT/clock.log" 2>&1
grep -h '^clock_report: [A-Z][A-Z] ' "$OUT"/clock/clock_*.log > "$OUT/dpa_top/dpa_top.clock.rpt"
tail -n 1 "$OUT/clock.log"
tail -n 1 "$OUT/clock.log" | grep -q '^clock_report: PASS' || failed="$failed clock report"
cat "$OUT/dpa_top/dpa_top.clock.rpt"
rm -rf "$OUT/clock" "$OUT/sessions.txt"

# List the set
(cd "$OUT" && find . -type f ! -name manifest.txt | sort | xargs sha256sum) > "$OUT/manifest.txt"
echo "handoff: $(wc -l < "$OUT/manifest.txt") files in $OUT"
[ -z "$failed" ] || fail "in$failed"
echo "handoff: PASS"
