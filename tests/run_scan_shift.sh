#!/bin/bash
# Scan shift through every chain of the routed netlists
set -euo pipefail
cd "$(dirname "$0")/.."

# Levels to run, the partition alone and the top with the partition inside
levels=${*:-merge_engine xbar_sched}
partition_netlist=${PARTITION_NETLIST:-build/merge_engine/final.v}
top_netlist=${TOP_NETLIST:-build/xbar_sched/final.v}
work=${SCAN_SHIFT_DIR:-build/checks/scan_shift}
jobs=${SCAN_SHIFT_JOBS:-4}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

# Fail with a reason
fail() {
  echo "scan shift: FAIL ($1)"
  exit 1
}

# Trace, build and shift one level
run_level() {
  local level=$1
  local dir=$work/$level
  local netlists chains defines extra
  case $level in
    merge_engine)
      netlists="$partition_netlist"
      chains="clk 0 3"
      defines="-DPARTITION"
      extra=""
      ;;
    xbar_sched)
      netlists="$top_netlist $partition_netlist"
      chains="ring_clk 0 0 clk 1 11"
      defines=""
      extra="model/fakeregfile_32x46.v"
      ;;
    *)
      fail "unknown level $level"
      ;;
  esac
  for netlist in $netlists; do
    [ -f "$netlist" ] || fail "$netlist is missing"
  done
  rm -rf "$dir"
  mkdir -p "$dir"

  # Trace the chains and write the simulation copies
  local start=$SECONDS
  echo "scan shift: $level: tracing the chains of $netlists"
  python3 tests/scan_chains.py $(printf -- "--netlist %s " $netlists) --chains "$chains" --out "$dir" \
    > "$dir/trace.log" 2>&1 || { grep -E "chain +[0-9]+ on|flops,|FAIL|Error" "$dir/trace.log" | head -40; fail "$level chains do not trace"; }
  grep -E "chain +[0-9]+ on|flops,|off chain" "$dir/trace.log"

  # Build the level with the RVT cell models; output splitting keeps each compile small
  echo "scan shift: $level: building with Verilator ($jobs jobs)"
  local simulation_netlists
  simulation_netlists=$(ls "$dir"/*.v)
  verilator --binary --timing --timescale 1ns/1ps -j "$jobs" \
    --output-split 20000 --output-split-cfuncs 20000 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --x-initial unique --x-assign unique $defines -I"$dir" \
    --top-module scan_shift_tb -Mdir "$dir/obj" -o shift \
    tests/scan_shift_tb.sv tests/scan_shift_cells.v $simulation_netlists $extra \
    -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" -v "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" \
    -v "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    > "$dir/build.log" 2>&1 || { grep -m10 "%Error" "$dir/build.log" || tail -20 "$dir/build.log"; fail "$level does not build"; }
  echo "scan shift: $level: built in $((SECONDS - start)) s"

  # Shift from a random start state
  "$dir/obj/shift" +verilator+seed+1 +verilator+rand+reset+2 > "$dir/shift.log" 2>&1 || true
  grep -E "^scan shift:" "$dir/shift.log" | sed "s/^scan shift:/scan shift: $level:/"
  grep -q "^scan shift: PASS" "$dir/shift.log" || fail "$level does not shift"
  echo "scan shift: $level: PASS in $((SECONDS - start)) s"
}

for level in $levels; do
  run_level "$level"
done
echo "scan shift: PASS"
