#!/usr/bin/env bash
# Landing checks of baltrum-acq
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export PYTHONDONTWRITEBYTECODE=1
mkdir -p build/ci

passed=0
failed=0
failures=""

# Run one step and count it
step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# Run sign-off and accept only PASS, OPEN or PARTIAL as its last line
signoff_step() {
    local log=$1
    shift
    signoff "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -1 "$log" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

step model-tests python3 -m pytest -q model/test_model.py
step vectors-rebuilt bash -c 'python3 model/tables.py && python3 model/gen_cases.py >/dev/null && git diff --exit-code --stat rtl/acq_sine_table.sv tests/cases'
step function signoff_step build/ci/function.log run signoff/baltrum_acq.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step eco1-sources make eco-sources
step eco1-function signoff_step build/ci/eco1_function.log run signoff/baltrum_acq_eco1.toml --only lock,design,bench --out build/signoff/ci-eco1-function
step xcheck scripts/xcheck.sh
step flow-to-detailed-placement make ci-flow
step equivalence make equivalence-placed
step scan-shift scripts/scan_shift.sh build/pnr/detail_place.v build/pnr/scan_chains.txt
step early-signoff signoff_step build/ci/early.log run signoff/baltrum_acq.toml --early build/pnr/detail_place.def --out build/signoff/ci-early
step floorplan-targets make check-floorplan PLACED_DEF=build/pnr/detail_place.def

# Release 2.0: its function, its flow through the spares to detailed placement, and its placed netlist
step v2-function signoff_step build/ci/v2_function.log run signoff/baltrum_acq_v2.toml --only lock,design,bench --out build/signoff/ci-v2-function
step v2-flow-to-detailed-placement make ci-flow-v2
step v2-pin-check-fails-on-swap make check-pin-swap-v2
step v2-equivalence make equivalence-placed-v2
step v2-scan-shift scripts/scan_shift.sh build/v2/detail_place.v build/v2/scan_chains.txt
step v2-early-signoff signoff_step build/ci/v2_early.log run signoff/baltrum_acq_v2.toml --early build/v2/detail_place.def --out build/signoff/ci-v2-early

# Release 2.1: ECO 2's function, on its patched RTL and bench
step eco2-sources make eco2-sources
step eco2-function signoff_step build/ci/eco2_function.log run signoff/baltrum_acq_eco2.toml --only lock,design,bench --out build/signoff/ci-eco2-function

# Release 3.0: its function, its flow through the spares to detailed placement, and its placed netlist
step v3-sources make v3-sources
step v3-function signoff_step build/ci/v3_function.log run signoff/baltrum_acq_v3.toml --only lock,design,bench --out build/signoff/ci-v3-function
step v3-flow-to-detailed-placement make ci-flow-v3
step v3-spare-rules-fail-on-faults make check-floorplan-v3-faults
step v3-equivalence make equivalence-placed-v3
step v3-scan-shift scripts/scan_shift.sh build/v3/detail_place.v build/v3/scan_chains.txt
step v3-early-signoff signoff_step build/ci/v3_early.log run signoff/baltrum_acq_v3.toml --early build/v3/detail_place.def --out build/signoff/ci-v3-early

# Release 4.0: its function at 130 MHz, its flow through the spares to detailed placement, and its placed netlist
step v4-sources make v4-sources
step v4-function signoff_step build/ci/v4_function.log run signoff/baltrum_acq_v4.toml --only lock,design,bench --out build/signoff/ci-v4-function
step v4-flow-to-detailed-placement make ci-flow-v4
step v4-spare-rules-fail-on-faults make check-floorplan-v4-faults
step v4-equivalence make equivalence-placed-v4
step v4-early-signoff signoff_step build/ci/v4_early.log run signoff/baltrum_acq_v4.toml --early build/v4/detail_place.def --out build/signoff/ci-v4-early

# Release 4.1: release 4.0 with the mends, its function, its flow through the spares to detailed placement, and its
# placed netlist
step v41-sources make v41-sources
step v41-function signoff_step build/ci/v41_function.log run signoff/baltrum_acq_v41.toml --only lock,design,bench --out build/signoff/ci-v41-function
step v41-flow-to-detailed-placement make ci-flow-v41
step v41-spare-rules-fail-on-faults make check-floorplan-v41-faults
step v41-equivalence make equivalence-placed-v41
step v41-early-signoff signoff_step build/ci/v41_early.log run signoff/baltrum_acq_v41.toml --early build/v41/detail_place.def --out build/signoff/ci-v41-early
step v41-random-first-stage make mend-random-demo

# Release 5.0: its function; its flow steps come with its derived floorplan
step v5-sources make v5-sources
step v5-function signoff_step build/ci/v5_function.log run signoff/baltrum_acq_v5.toml --only lock,design,bench --out build/signoff/ci-v5-function

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
