#!/bin/bash
# Merge engine partition test
set -euo pipefail
cd "$(dirname "$0")/.."

# Pick Verilator, or the simulator whose compile-and-run command is in SIM_RUN
simulator=${1:-verilator}

# The ECO revision drives the partition's sum_threshold pins with t
revision=${2:-base}

# MERGE_ENGINE_SOURCE and MERGE_ENGINE_TB_DIR point the test at another copy of the partition and folder
partition=${MERGE_ENGINE_SOURCE:-rtl/merge_engine.sv}
work=${MERGE_ENGINE_TB_DIR:-build/merge_engine_tb}/$simulator-$revision
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sources="model/sched_model_pkg.sv tests/merge_engine_tb.sv $partition -y rtl +libext+.sv -v $cells"
defines=""
[ "$revision" = eco ] && defines="-DECO_REVISION"
[ -f "$partition" ] || { echo "merge engine test: FAIL ($partition is missing)"; exit 1; }
mkdir -p "$work"

# Build once for Verilator
if [ "$simulator" = verilator ]; then
  echo "merge engine test: building with Verilator ($revision)"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL $defines \
    $sources --top-module merge_engine_tb -Mdir "$work/obj" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; echo "merge engine test: FAIL (build)"; exit 1; }
elif [ -z "${SIM_RUN:-}" ]; then
  echo "merge engine test: FAIL (SIM_RUN is not set for the simulator run)"
  exit 1
fi

# Run the test with the given plusargs, log to the given file
run_test() {
  local plusargs=$1
  local log=$2
  if [ "$simulator" = verilator ]; then
    "$work/obj/Vmerge_engine_tb" $plusargs > "$log" 2>&1
  else
    $SIM_RUN $defines $sources --top merge_engine_tb $plusargs > "$log" 2>&1
  fi
}

# Run the test on the partition
echo "merge engine test: running ($simulator, $revision)"
status=0
run_test "" "$work/test.log" || status=$?
grep -E "^merge_engine_tb:|^FAIL|^PLAN" "$work/test.log" || tail -20 "$work/test.log"
if [ $status -ne 0 ] || ! grep -q " 0 failed$" "$work/test.log"; then
  echo "merge engine test: FAIL"
  exit 1
fi

# Show that a wrong expectation is caught
log=$work/corrupt_perm.log
if run_test "+corrupt=perm" "$log" || ! grep -q "^FAIL" "$log"; then
  echo "merge engine test: FAIL (corrupted expectation was not caught)"
  exit 1
fi
echo "merge engine test: corrupted expectation is caught: $(grep -m1 '^FAIL' "$log")"
echo "merge engine test: PASS"
