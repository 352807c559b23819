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
cells=$OUT/asap7_cells.v
tclsh scripts/scan_shift/cell_models.tcl "$PLATFORM_DIR/verilog/stdcell" "$cells" || fail "the cell models could not be written"

# Declare the kit cells that the RTL places, for the register list
kit_cells=$(grep -ohE '\b\w+_ASAP7_75t_[A-Z]+\b' $RTL_FILES | sort -u)
for cell in $kit_cells; do
  sed -n "/^module $cell\b/,/^endmodule/p" "$cells" | grep -E '^\s*(module|input|output|endmodule)\b'
done > "$OUT/kit_cells.v"
[ "$(grep -c '^module' "$OUT/kit_cells.v")" -eq "$(echo $kit_cells | wc -w)" ] || fail "a kit cell of the RTL has no model"

# List the clk registers that have a reset
# Flops with unused outputs (sum_done of tiles 1 to 7) are kept, as synthesis keeps them.
echo "four_state: reading the RTL for registers with a reset"
yosys -q -l "$OUT/registers.log" -p "read_verilog -lib $OUT/kit_cells.v $MODEL_FILES; \
  read_slang $RTL_FILES --top dpa_top; hierarchy -top dpa_top; proc; flatten; \
  setattr -set keep 1 t:\$dff; opt_clean; write_json $OUT/design.json" > /dev/null \
  || fail "the RTL could not be read for its registers (log $OUT/registers.log)"
python3 scripts/four_state/reset_registers.py "$OUT/design.json" "$OUT/reset_registers.svh" "$OUT/reset_registers.txt" \
  || fail "the registers with a reset could not be listed"
rm -f "$OUT/design.json"

# Simulate from power-up, unknown everywhere
printf '%s\n' "+incdir+$OUT" "$cells" $MODEL_FILES $RTL_FILES scripts/four_state/four_state_tb.sv > "$OUT/files.f"
echo "four_state: simulating with seed $SEED, reset order $ORDER"
start=$SECONDS
$SIM_RUN -f "$OUT/files.f" --top four_state_tb +seed="$SEED" +order="$ORDER" 2>&1 | tee "$OUT/sim.log" | grep --line-buffered '^four_state:'
status=${PIPESTATUS[0]}
echo "four_state: simulation took $((SECONDS - start)) s, exit code $status"

# Judge the run
verdict=$(grep -E '^four_state: (PASS|FAIL)' "$OUT/sim.log" | tail -n 1)
[ -n "$verdict" ] || { tail -n 20 "$OUT/sim.log"; fail "the simulation ended without a verdict (log $OUT/sim.log)"; }
[ "$status" -eq 0 ] || fail "the simulator exited with $status (log $OUT/sim.log)"
[ "$verdict" = "four_state: PASS" ] || exit 1
