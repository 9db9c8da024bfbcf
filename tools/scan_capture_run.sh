#!/bin/bash
# Poppy run of the scan capture bench
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 NETLIST INCLUDE_DIR WORK_DIR [simulator arguments]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "$1")
include=$(realpath "$2")
work=$(realpath -m "$3")
shift 3
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$work"

# list the sources
list=$work/capture_files.f
{
  echo "+define+FUNCTIONAL"
  echo "+incdir+$include"
  echo "$root/tb/scan_capture_tb.sv"
  echo "$netlist"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$cells/sg13g2_udp.v"
} > "$list"

# simulate the netlist in four states without cell timing
cd "$work"
poppy sim -f "$list" --top scan_capture_tb -nospecify --seed 1 --threads 4 --build-threads 4 "$@"
