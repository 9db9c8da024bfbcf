#!/bin/bash
# Simulator runs of the phase power bench
set -euo pipefail

usage() {
  echo "usage: $0 build NETLIST BUILD_DIR" >&2
  echo "       $0 run BUILD_DIR WORK_DIR PHASE WINDOW_FROM_NS WINDOW_NS [simulator arguments]" >&2
  exit 2
}
[ $# -ge 1 ] || usage
root=$(cd "$(dirname "$0")/.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
typical_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
threads=${PHASE_SIM_THREADS:-4}
# The workload bench serves the calibration only
benches=${PHASE_SIM_BENCHES:-phase workload}
# Poppy's four-state run of the netlist covers about 1.1 us of an active phase a second (three runs side by side),
# which puts the capture (6.2 ms) near an hour and a half, so Verilator runs the phases by default
# (PHASE_SIM_ENGINE=poppy for the other).
engine=${PHASE_SIM_ENGINE:-verilator}

if [ "$1" = build ]; then
  [ $# -eq 3 ] || usage
  netlist=$(realpath "$2")
  build=$(realpath -m "$3")
  mkdir -p "$build"
  rm -f "$build/engine"

  # drop the fill cells, which have no pins
  grep -v '^ *sg13g2_fill_[0-9]* [^ ]* ();$' "$netlist" > "$build/netlist.v"

  # list the sources of the benches
  for bench in $benches; do
    if [ $bench = workload ]; then
      echo "$root/build/eco/tb/baltrum_acq_tb.sv"
      echo "$root/power/workload_trace.sv"
    else
      echo "$root/power/phase_tb.sv"
    fi > "$build/$bench.f"
    {
      echo "$build/netlist.v"
      echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
      echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
      echo "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
      echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
      echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    } >> "$build/$bench.f"
  done

  if [ "$engine" = poppy ]; then
    for bench in $benches; do
      { echo "$cells/sg13g2_stdcell.v"; echo "$cells/sg13g2_udp.v"; } >> "$build/$bench.f"
    done
    echo "$engine" > "$build/engine"
    exit 0
  fi

  # Verilator takes no user primitives, so the cells are modelled from the typical Liberty, and the clock gate,
  # which the Liberty gives as a state table, by hand.
  yosys -q -p "read_liberty -ignore_miss_func $typical_lib; write_verilog -noattr $build/cells.v"
  for bench in $benches; do
    { echo "$build/cells.v"; echo "$root/power/sg13g2_slgcp_1.v"; } >> "$build/$bench.f"
  done

  for bench in $benches; do
    top=phase_tb
    [ $bench = workload ] && top=workload_trace
    echo "phase_sim_run: building the $bench bench in $build/$bench"
    verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL --trace-saif --trace-underscore \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
      --x-initial unique --x-assign unique --top-module $top --Mdir "$build/$bench" -o bench \
      --output-split 20000 --build-jobs "$threads" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -f "$build/$bench.f"
  done
  echo "$engine" > "$build/engine"
  exit 0
fi

[ "$1" = run ] && [ $# -ge 6 ] || usage
build=$(realpath "$2")
work=$(realpath -m "$3")
phase=$4
from_ns=$5
window_ns=$6
shift 6
engine=$(cat "$build/engine")
mkdir -p "$work"

# The sign-off workload runs the project's bench from the checkout, where it finds its cases.
if [ "$phase" = workload ]; then
  bench=workload
  top=baltrum_acq_tb
  run_dir=$root
  set -- +test=workload +period_ns=8.695 "$@"
else
  bench=phase
  top=phase_tb
  run_dir=$work
  set -- +phase="$phase" +window_from_ns="$from_ns" +window_ns="$window_ns" "$@"
fi
echo "phase_sim_run: $phase with $engine, activity from $from_ns ns into $work/activity.saif"
cd "$run_dir"

if [ "$engine" = poppy ]; then
  # The activity is counted from the window's start to the end of the run, in ticks of 1 ps.
  from_ps=$(awk -v t="$from_ns" 'BEGIN { printf "%.0f", t * 1000 }')
  poppy sim -f "$build/$bench.f" +define+FUNCTIONAL --top $top -nospecify --seed 1 --threads "$threads" \
    --build-threads "$threads" --activity "$work/activity.saif" --activity-scope $top.dut \
    --activity-from "$from_ps" "$@"
  exit 0
fi

# The project's bench starts no trace of its own, so a wrapper traces it from time 0.
"$build/$bench/bench" +verilator+seed+1 "$@" +saif="$work/activity.saif"
