#!/bin/bash
# Scan capture check against the fault-free response
set -uo pipefail
cd "$(dirname "$0")/.."

# A response that differs from the golden one exits with status 3, so that a caller can tell it
# from a check that did not run (missing files, tracing or simulator errors), which exits with 2.
usage() {
  echo "usage: $0 [--reference NETLIST] [--may-differ FLOP_LIST] [NETLIST [CHAIN_REPORT]]" >&2
  exit 2
}

reference=build/pnr/detail_place.v
allowed=
while [ $# -gt 0 ]; do
  case $1 in
    --reference)
      [ $# -ge 2 ] || usage
      reference=$2
      shift 2
      ;;
    --may-differ)
      [ $# -ge 2 ] || usage
      allowed=$2
      shift 2
      ;;
    -*)
      usage
      ;;
    *)
      break
      ;;
  esac
done
[ $# -le 2 ] || usage
netlist=${1:-build/pnr/final.v}
report=${2:-build/pnr/scan_chains.txt}
patterns=${SCAN_CAPTURE_PATTERNS:-8}
seed=${SCAN_CAPTURE_SEED:-1}
work=$(realpath -m "${SCAN_CAPTURE_WORK:-build/scan_capture}")

for file in "$reference" "$netlist" "$report" ${allowed:+"$allowed"}; do
  if [ ! -f "$file" ]; then
    echo "scan capture: FAIL: $file is missing"
    exit 2
  fi
done

# start from an empty work folder
rm -rf "$work/include" "$work/reference" "$work/candidate" "$work/order.txt" "$work/candidate_order.txt" "$work/compare.log"
mkdir -p "$work/include"

# read the chain lengths and trace their order in the fault-free netlist
if ! python3 scripts/scan_chain_params.py --label "scan capture" "$report" "$work/include/scan_chains.svh" ||
   ! python3 scripts/scan_chain_order.py "$reference" "$report" "$work/order.txt"; then
  echo "scan capture: FAIL: the chains of $reference do not match $report"
  exit 2
fi

# Trace the candidate too and hold it to the reference order. Chains that differ fail the check,
# but the simulation still runs, so that the response shows what the difference does.
chains=0
python3 scripts/scan_chain_order.py --same-as "$work/order.txt" "$netlist" "$report" "$work/candidate_order.txt" ||
  chains=$?
case $chains in
  0) ;;
  3) echo "scan capture: the chains of $netlist differ from those of $reference" ;;
  *)
    echo "scan capture: FAIL: the chains of $netlist could not be traced (status $chains)"
    exit 2
    ;;
esac

# Simulate one netlist and keep its unloaded response
simulate() {
  local label=$1
  local design=$2
  local folder=$work/$label
  local start=$SECONDS
  local status=0
  mkdir -p "$folder"
  echo "scan capture: $label $design, $patterns patterns, seed $seed"
  tools/scan_capture_run.sh "$design" "$work/include" "$folder/run" \
    "+patterns=$patterns" "+seed=$seed" "+response=$folder/response.txt" 2>&1 | tee "$folder/simulation.log" || status=$?
  echo "scan capture: $label simulation took $((SECONDS - start)) s"
  if [ "$status" -ne 0 ] || ! grep -q "^scan capture: $patterns patterns unloaded into " "$folder/simulation.log" ||
     [ ! -s "$folder/response.txt" ]; then
    echo "scan capture: FAIL: the $label simulation did not finish (simulator status $status)"
    exit 2
  fi
}

simulate reference "$reference"
simulate candidate "$netlist"

# compare the unloaded bits
status=0
python3 scripts/scan_compare.py ${allowed:+--may-differ "$allowed"} \
  "$work/reference/response.txt" "$work/candidate/response.txt" "$work/order.txt" | tee "$work/compare.log" || status=$?
case $status in
  0)
    if [ "$chains" -ne 0 ]; then
      echo "scan capture: FAIL: $netlist unloads the response of $reference, but its chains differ"
      exit 3
    fi
    if [ -n "$allowed" ]; then
      echo "scan capture: pass, $netlist unloads the response of $reference outside the flops of $allowed"
    else
      echo "scan capture: pass, $netlist unloads the response of $reference"
    fi
    ;;
  3)
    echo "scan capture: FAIL: $netlist unloads a response other than that of $reference"
    exit 3
    ;;
  *)
    echo "scan capture: FAIL: the responses could not be compared (status $status)"
    exit 2
    ;;
esac
