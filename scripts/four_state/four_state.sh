#!/usr/bin/env bash
# Four-state reset check of the top's RTL

set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "four_state: FAIL, $*"
  exit 1
}

# Check the sources
rm -rf "$OUT"
mkdir -p "$OUT"
for file in $RTL_FILES $MODEL_FILES; do
  [ -s "$file" ] || fail "the source $file is missing"
done
echo "four_state: RTL $(echo $RTL_FILES | wc -w) files, models $MODEL_FILES"
for file in $RTL_FILES; do
  case "$file" in
    rtl/*) ;;
    *) echo "four_state: RTL file replaced by $file" ;;
  esac
done

# Write the kit's cell models for the clock gate cell
cells=build/checks/cells/asap7_cells.v
mkdir -p "$(dirname "$cells")"
tclsh scripts/scan_shift/cell_models.tcl "$PLATFORM_DIR/verilog/stdcell" "$cells" || fail "the cell models could not be written"

# Simulate from power-up, unknown everywhere
printf '%s\n' "$cells" $MODEL_FILES $RTL_FILES scripts/four_state/four_state_tb.sv > "$OUT/files.f"
echo "four_state: simulating with seed $SEED"
start=$SECONDS
$SIM_RUN -f "$OUT/files.f" --top four_state_tb +seed="$SEED" 2>&1 | tee "$OUT/sim.log" | grep --line-buffered '^four_state:'
status=${PIPESTATUS[0]}
echo "four_state: simulation took $((SECONDS - start)) s, exit code $status"

# Judge the run
verdict=$(grep -E '^four_state: (PASS|FAIL)' "$OUT/sim.log" | tail -n 1)
[ -n "$verdict" ] || { tail -n 20 "$OUT/sim.log"; fail "the simulation ended without a verdict (log $OUT/sim.log)"; }
[ "$status" -eq 0 ] || fail "the simulator exited with $status (log $OUT/sim.log)"
[ "$verdict" = "four_state: PASS" ] || exit 1
