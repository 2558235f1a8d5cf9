#!/bin/bash
set -u

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name: FAILED"
    fi
}

# FUNCTION
step function signoff run signoff/bushtit_vmc.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function

# BENCH RUNS OUTSIDE SIGN-OFF
step random-start make sim-random-start
step random-start-fails-on-bad-input make sim-random-start-fail
step sync-jitter make sim-sync-jitter
step reset-traffic make sim-reset-traffic

# FLOW THROUGH PLACEMENT
step place make place
step placement-checks make check-place-ci
step placement-checks-fail-on-bad-input make check-place-ci-fails
step floorplan-checks make check
step equivalence make equiv-place
step early signoff run signoff/bushtit_vmc.toml --early build/flow/3_place.def -j 8 --out build/signoff/ci-early

# RELEASE 1.1
step r11-patches-apply make r11-src
step r11-bench-fails-on-release-1.0 make r11-bench-fail
step r11-function signoff run signoff/bushtit_vmc_r11.toml --only lock,design,bench -j 8 --out build/signoff/ci-r11-function

if [ -n "$failures" ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
