#!/bin/bash
# Poppy run of the unknown-value bench
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${XCHECK_RTL:-$root/rtl}
work=${XCHECK_WORK:-$root/build/xcheck}
seed=${XCHECK_SEED:-1}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$work"

# list the sources
list=$work/files.f
{
  echo "+define+FUNCTIONAL"
  echo "+incdir+$rtl"
  ls "$rtl"/*.sv
  echo "$root/tb/xcheck_tb.sv"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$cells/sg13g2_udp.v"
} > "$list"

# simulate in four states
cd "$work"
poppy sim -f "$list" --top xcheck_tb --seed "$seed" --threads 4 --build-threads 4 --cache "$work/cache" "$@"
