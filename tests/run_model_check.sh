#!/bin/bash
# Reference model self-check
set -euo pipefail
cd "$(dirname "$0")/.."

# Pick Verilator, or the simulator whose compile-and-run command is in SIM_RUN
# MODEL_SOURCE and MODEL_CHECK_DIR point the check at another copy of the model and folder
simulator=${1:-verilator}
work=${MODEL_CHECK_DIR:-build/model_check}/$simulator
model=${MODEL_SOURCE:-model/sched_model_pkg.sv}
[ -f "$model" ] || { echo "model check: FAIL ($model is missing)"; exit 1; }
sources="$model tests/model_check.sv"
mkdir -p "$work"

# Build once for Verilator
if [ "$simulator" = verilator ]; then
  echo "model check: building with Verilator"
  verilator --binary --timing -j 2 -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
    $sources --top-module model_check -Mdir "$work/obj" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; echo "model check: FAIL (build)"; exit 1; }
elif [ -z "${SIM_RUN:-}" ]; then
  echo "model check: FAIL (SIM_RUN is not set for the simulator run)"
  exit 1
fi

# Run the check with the given plusargs, log to the given file
run_check() {
  local plusargs=$1
  local log=$2
  if [ "$simulator" = verilator ]; then
    "$work/obj/Vmodel_check" $plusargs > "$log" 2>&1
  else
    $SIM_RUN $sources --top model_check $plusargs > "$log" 2>&1
  fi
}

# Run the clean check
echo "model check: running the self-check ($simulator)"
if ! run_check "" "$work/check.log"; then
  grep -E "FAIL|failed" "$work/check.log" || tail -20 "$work/check.log"
  echo "model check: FAIL"
  exit 1
fi
grep -E "^model_check:" "$work/check.log"

# Show that a wrong expectation and an extra grant are caught
for corruption in swap grant; do
  log=$work/corrupt_$corruption.log
  if run_check "+corrupt=$corruption" "$log" || ! grep -q "^FAIL" "$log"; then
    echo "model check: FAIL (corrupted check '$corruption' was not caught)"
    exit 1
  fi
  echo "model check: corrupted check '$corruption' is caught: $(grep -m1 '^FAIL' "$log")"
done
echo "model check: PASS"
