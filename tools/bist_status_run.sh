#!/bin/bash
# Poppy run of the bench with the random first-stage model
set -euo pipefail

if [ $# -lt 5 ]; then
  echo "usage: $0 rtl|gates RTL_DIR|NETLIST TB_DIR WORK_DIR ID_REVISION [simulator arguments]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
form=$1
design=$(realpath "$2")
tb=$(realpath "$3")
work=$(realpath -m "$4")
revision=$5
shift 5
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# The RTL's synchronizer gives way to the model's, and gate netlists take -nospecify.
case $form in
  rtl)
    if [ ! -f "$design/acq_sync.sv" ]; then
      echo "$0: $design has no acq_sync.sv for the model to replace" >&2
      exit 2
    fi
    sources=$(ls "$design"/*.sv | grep -v '/acq_sync\.sv$')
    timing=""
    ;;
  gates)
    sources=$design
    timing=-nospecify
    ;;
  *)
    echo "$0: give rtl or gates, not $form" >&2
    exit 2
    ;;
esac
mkdir -p "$work"

# list the sources, with the bench's own model of the 512x32 memory in place of the kit's
list=$work/files.f
{
  echo "+define+FUNCTIONAL"
  echo "+define+ID_REVISION=$revision"
  echo "$sources"
  echo "$tb/acq_sync_random.sv"
  echo "$tb/sram_1p512x32_model.sv"
  echo "$tb/baltrum_acq_tb.sv"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$cells/sg13g2_udp.v"
} > "$list"

# simulate from the project root, where the bench finds its vectors
cd "$root"
poppy sim -f "$list" --top baltrum_acq_tb $timing --seed 1 --threads 4 --build-threads 4 --cache "$work/cache" "$@"
