#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh  Landing checks: bench, placed lane, early sign-off
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Step runner
step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL"
    fi
}

# A sign-off run passes when its verdict is PASS or PARTIAL
signoff_step() {
    local log=$1
    shift
    signoff run "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL)' "$log"
}

mkdir -p build/ci

# Function, with coverage and mutants
step lane-bench signoff_step build/ci/lane_bench.log signoff/vvp_lane.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/vvp_lane.bench
step top-bench signoff_step build/ci/top_bench.log signoff/vvp.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/vvp.bench

# The GDS antenna check on its probe, where it must fail on two gates
step antenna-probe make antenna-probe

# Flow of the lane through global placement
step lane-place make lane-place
step lane-early signoff_step build/ci/lane_early.log signoff/vvp_lane.toml --early "$(make -s print-LANE_PLACED_ODB)" -j 4
step lane-check make lane-check
step lane-scan-sim make scan-sim-lane
step lane-reset-sim make reset-sim-lane

# Top level from its synthesized netlist
step top-synth make top-synth LANE_ABSTRACT_STAGE=place
step top-early signoff_step build/ci/top_early.log signoff/vvp.toml --early "$(make -s print-TOP_SYNTH_NETLIST)" -j 4

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
