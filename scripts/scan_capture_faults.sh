#!/bin/bash
# Planted faults against the scan capture check
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -gt 2 ]; then
  echo "usage: $0 [NETLIST [CHAIN_REPORT]]" >&2
  exit 2
fi
netlist=${1:-build/pnr/final.v}
report=${2:-build/pnr/scan_chains.txt}
work=$(realpath -m "${SCAN_CAPTURE_WORK:-build/scan_capture}")/faults
rm -rf "$work"
mkdir -p "$work"

# Each fault: a name and its site. The adder's sum bit 20 is found from the bank's data pin,
# back through the buffers and inverters that repair put after the adder.
faults=(
  "bin_sum_20 --driver-of u_bins.u_bank0.u_macro/A_DIN[20] --stuck 0"
  "lane0_gate_enable --pin g_lane[0].u_lane.u_cg.u_cell/GATE --stuck 0"
  "bin_addend_20 --net u_bins.sum_re[20] --stuck 0"
)

# add the faults of SCAN_CAPTURE_MORE_FAULTS, one a line
while IFS= read -r fault; do
  [ -n "$fault" ] && faults+=("$fault")
done <<< "${SCAN_CAPTURE_MORE_FAULTS:-}"

passed=0
failed=0

# hold the fault-free netlist to its own response first
echo "scan capture faults: fault-free $netlist"
SCAN_CAPTURE_WORK=$work/fault_free scripts/scan_capture.sh --reference "$netlist" "$netlist" "$report" \
  > "$work/fault_free.log" 2>&1
status=$?
grep -E '^scan (capture|compare): ' "$work/fault_free.log" | grep -v 'pattern [0-9]* captured'
if [ "$status" -eq 0 ]; then
  passed=$((passed + 1))
  echo "scan capture faults: fault-free: pass"
else
  failed=$((failed + 1))
  echo "scan capture faults: fault-free: FAIL (status $status, see $work/fault_free.log)"
fi

# plant each fault in a copy and expect a mismatch
for fault in "${faults[@]}"; do
  read -ra words <<< "$fault"
  name=${words[0]}
  echo "scan capture faults: $name"
  if ! python3 scripts/plant_fault.py "$netlist" "$work/$name.v" "${words[@]:1}"; then
    failed=$((failed + 1))
    echo "scan capture faults: $name: FAIL, the fault could not be planted"
    continue
  fi
  SCAN_CAPTURE_WORK=$work/$name scripts/scan_capture.sh --reference "$netlist" "$work/$name.v" "$report" \
    > "$work/$name.log" 2>&1
  status=$?
  sed -n '/^scan compare: [0-9]* mismatches/,$p; /simulation took/p' "$work/$name.log"
  case $status in
    3)
      passed=$((passed + 1))
      echo "scan capture faults: $name: pass, the response differs"
      ;;
    0)
      failed=$((failed + 1))
      echo "scan capture faults: $name: FAIL, the response matches the fault-free one"
      ;;
    *)
      failed=$((failed + 1))
      echo "scan capture faults: $name: FAIL, the check did not run (status $status, see $work/$name.log)"
      ;;
  esac
done

echo "scan capture faults: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
