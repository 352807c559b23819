#!/usr/bin/env bash
# Scan shift check of one level

set -uo pipefail
cd "$(dirname "$0")/../.."
here=scripts/scan_shift

fail() {
  echo "scan_shift $TOP: FAIL, $*"
  exit 1
}

# Run a step into its log, showing the lines that start with a prefix as they come
run_step() {
  local log=$1 prefix=$2
  shift 2
  "$@" 2>&1 | tee "$log" | grep --line-buffered "^$prefix"
  return "${PIPESTATUS[0]}"
}

# Check the inputs
echo "scan_shift $TOP: netlist $NETLIST"
[ -s "$NETLIST" ] || fail "the netlist $NETLIST is missing"
for model in ${SIM_MODELS:-}; do
  [ -s "$model" ] || fail "the model $model is missing"
done
rm -rf "$OUT"
mkdir -p "$OUT"

# Write the kit's cell models for every flavour
cells=build/checks/cells/asap7_cells.v
mkdir -p "$(dirname "$cells")"
tclsh $here/cell_models.tcl "$PLATFORM_DIR/verilog/stdcell" "$cells" || fail "the cell models could not be written"

# Trace the chains in the netlist
echo "scan_shift $TOP: tracing the chains"
run_step "$OUT/trace.log" trace: $LAYOUT_RUN $here/trace_chains.tcl
trace_verdict=$(grep -E '^trace: (PASS|FAIL)' "$OUT/trace.log" | tail -n 1)
[ -n "$trace_verdict" ] || { tail -n 20 "$OUT/trace.log"; fail "the trace ended without a verdict (log $OUT/trace.log)"; }
[ -s "$OUT/scan_dut.vh" ] || fail "the trace wrote no bench view"

# Shift the pattern through every chain at once
echo "scan_shift $TOP: simulating the shift"
{
  echo "$cells"
  for model in ${SIM_MODELS:-}; do
    echo "$model"
  done
  echo "$NETLIST"
  echo "$here/scan_shift_tb.sv"
} > "$OUT/files.f"
start=$SECONDS
run_step "$OUT/sim.log" scan_shift: $SIM_RUN -f "$OUT/files.f" +incdir+"$OUT" --top scan_shift_tb
status=$?
echo "scan_shift $TOP: simulation took $((SECONDS - start)) s, exit code $status"
sim_verdict=$(grep -E '^scan_shift: (PASS|FAIL)' "$OUT/sim.log" | tail -n 1)

# Judge both steps
[ -n "$sim_verdict" ] || { tail -n 20 "$OUT/sim.log"; fail "the simulation ended without a verdict (log $OUT/sim.log)"; }
[ "$status" -eq 0 ] || fail "the simulator exited with $status (log $OUT/sim.log)"
if [[ "$trace_verdict" == "trace: PASS"* && "$sim_verdict" == "scan_shift: PASS" ]]; then
  echo "scan_shift $TOP: PASS"
else
  fail "the trace says ${trace_verdict#trace: }, the simulation ${sim_verdict#scan_shift: }"
fi
