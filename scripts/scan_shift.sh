#!/bin/bash
# Scan chain shift check
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -gt 2 ]; then
  echo "usage: $0 [NETLIST [CHAIN_REPORT]]" >&2
  exit 2
fi
if [ $# -ge 1 ]; then
  netlist=$1
elif [ -f build/pnr/final.v ]; then
  netlist=build/pnr/final.v
else
  netlist=build/pnr/global_place.v
fi
report=${2:-build/pnr/scan_chains.txt}
work=${SCAN_SHIFT_WORK:-$PWD/build/scan_shift}
export SCAN_SHIFT_WORK=$work

for file in "$netlist" "$report"; do
  if [ ! -f "$file" ]; then
    echo "scan shift: FAIL: $file is missing"
    exit 1
  fi
done

# write the chain lengths for the testbench
include=$work/include
mkdir -p "$include"
python3 scripts/scan_chain_params.py "$report" "$include/scan_chains.svh"

# shift every chain at once
echo "scan shift: $netlist in shift mode, test_mode and scan_en high"
log=$work/scan_shift.log
start=$SECONDS
status=0
tools/scan_shift_run.sh "$netlist" "$include" 2>&1 | tee "$log" || status=$?
echo "scan shift: simulation took $((SECONDS - start)) s"

# pass only on a clean exit with every chain passed
summary=$(grep -E '^scan shift: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
if [ "$status" -ne 0 ] || [ -z "$summary" ] || ! grep -q ' 0 failed$' <<< "$summary"; then
  echo "scan shift: FAIL (simulator status $status)"
  exit 1
fi
echo "scan shift: all chains shift at their reported lengths"
