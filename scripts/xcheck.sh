#!/bin/bash
# Unknown-value check of the control outputs
set -euo pipefail
cd "$(dirname "$0")/.."

# extra arguments go to the simulator, for example +x_input=fe_valid
echo "xcheck: four-state simulation of tb/xcheck_tb.sv on ${XCHECK_RTL:-rtl}"
if tools/xcheck_run.sh "$@"; then
  echo "xcheck: no unknown control output"
else
  status=$?
  echo "xcheck: failed with status $status"
  exit "$status"
fi
