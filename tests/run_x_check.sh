#!/bin/bash
# Four-state check of the control outputs after reset
set -euo pipefail
cd "$(dirname "$0")/.."

# Plusargs given here go to the run, such as +float=slot_start to leave an input undriven
plusargs="$*"
work=${X_CHECK_DIR:-build/checks/x_check}
mkdir -p "$work"

# Fail with a reason
fail() {
  echo "x check: FAIL ($1)"
  exit 1
}

# The simulator's compile-and-run command comes from SIM_RUN
[ -n "${SIM_RUN:-}" ] || fail "SIM_RUN is not set for the simulator run"
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || fail "$cells is missing"

# Sources as design.json lists them, with the macro model and the clock gate cell
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
sources="tests/x_check_tb.sv $rtl model/fakeregfile_32x46.v -v $cells"

# Run once from unknown registers
log=$work/x_check${plusargs:+_$(echo "$plusargs" | tr -c 'A-Za-z0-9_\n' '_')}.log
echo "x check: running the RTL top in four states${plusargs:+ with $plusargs}"
start=$SECONDS
status=0
$SIM_RUN $sources --top x_check_tb $plusargs > "$log" 2>&1 || status=$?
grep -E "^x check:" "$log" || tail -20 "$log"
echo "x check: run took $((SECONDS - start)) s, log in $log"
[ $status -eq 0 ] || fail "the run ended with status $status"
grep -q "^x check: PASS" "$log" || fail "no pass from the testbench"
echo "x check: PASS"
