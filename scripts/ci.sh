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

# BACKGROUND STEPS
# Long checks that share no files with the steps after them run beside them, each into its own log, and are counted
# once they end.
background=()

start() {
    local name=$1
    shift
    mkdir -p build/ci
    echo "=== $name: started"
    ( "$@" > "build/ci/$name.log" 2>&1 ) &
    background+=("$name:$!")
}

finish() {
    local entry name
    for entry in "${background[@]}"; do
        name=${entry%%:*}
        if wait "${entry##*:}"; then
            passed=$((passed + 1))
            echo "=== $name: passed"
        else
            failed=$((failed + 1))
            failures="$failures $name"
            tail -n 20 "build/ci/$name.log"
            echo "=== $name: FAILED"
        fi
    done
    background=()
}

# Waits for one background step and counts it, leaving the others running.
wait_for() {
    local entry kept=()
    for entry in "${background[@]}"; do
        if [ "${entry%%:*}" = "$1" ]; then
            if wait "${entry##*:}"; then
                passed=$((passed + 1))
                echo "=== $1: passed"
            else
                failed=$((failed + 1))
                failures="$failures $1"
                tail -n 20 "build/ci/$1.log"
                echo "=== $1: FAILED"
            fi
        else
            kept+=("$entry")
        fi
    done
    background=("${kept[@]}")
}

# FUNCTION
# The sign-off runs share no file with make's steps, so they go beside them.
start function signoff run signoff/bushtit_vmc.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-function

# RELEASE NAMES
step unknown-release-stops-make make release-unknown-fail

# BENCH RUNS OUTSIDE SIGN-OFF
step random-start make sim-random-start
step random-start-fails-on-bad-input make sim-random-start-fail
step phases make sim-phases
step phases-fail-on-held-offset make sim-phases-fail
step wdata-gate-held-open-fails make sim-wdata-gate-fail
step sync-jitter make sim-sync-jitter
step reset-traffic make sim-reset-traffic

# FLOW THROUGH PLACEMENT
step place make place
step placement-checks make check-place-ci
step placement-checks-fail-on-bad-input make check-place-ci-fails
step floorplan-checks make check
step equivalence make equiv-place
start early signoff run signoff/bushtit_vmc.toml --early build/flow/3_place.def -j 4 --out build/signoff/ci-early

# RELEASE 1.1
step r11-patches-apply make r11-src

# The derivative's synthesis and placement share no stage with the steps up to its own.
start tall-place make tall-place
step r11-bench-fails-on-release-1.0 make r11-bench-fail
step r131-bench-fails-on-release-1.1 make r131-bench-fail
step zero-product-bench make sim-zero-product
step zero-product-fault-fails make sim-zero-product-fail
step zero-product-stimulus-fails-off-tie make sim-zero-product-stimulus-fail
step r11-function signoff run signoff/bushtit_vmc_r11.toml --only lock,design,bench -j 4 --out build/signoff/ci-r11-function
wait_for tall-place

# DERIVATIVE T
# Its checks run beside release 1.2's layout, which they share no stage with.
start tall-early signoff run signoff/bushtit_vmc_tall.toml --early build/tall/flow/3_place.def -j 4 --out build/signoff/ci-tall-early
start tall-equivalence make tall-equiv-place
step tall-floorplan-checks make tall-check-floorplan tall-check-place

# RELEASE 1.2
# The grade's flow runs through placement inside release 1.0's final outline and pins, so release 1.0 is laid out first.
step r12-patches-apply make r12-src
start r12-function signoff run signoff/bushtit_vmc_r12.toml --only lock,design,bench -j 4 --out build/signoff/ci-r12-function
step r12-place make r12-place
start r13-place make r13-place
start r14-place make r14-place
step r12-floorplan-checks make r12-check-floorplan
start r12-equivalence make r12-equiv-place
start r12-early signoff run signoff/bushtit_vmc_r12.toml --early build/r12/flow/3_place.def -j 4 --out build/signoff/ci-r12-early

# RELEASE 1.3
# The production base's placement with spares, in release 1.0's final outline and pins, beside release 1.2's checks.
wait_for r13-place
step r13-floorplan-checks make r13-check-floorplan r13-check-place
step r13-spare-reach-fails-on-bad-input make r13-check-place-fail
step r13-placement-checks make r13-check-place-ci
step r13-placement-checks-fail-on-unclocked-flop make r13-check-place-ci-fail
start r13-equivalence make r13-equiv-place
start r13-early signoff run signoff/bushtit_vmc_r13.toml --early build/r13/flow/3_place.def -j 4 --out build/signoff/ci-r13-early

# RELEASE 1.4
# Its placement with spares, on release 1.3's floorplan with release 1.3.1's synthesis and the RVT views, started
# beside release 1.3's and checked as release 1.3's is. The whole trace compare, every bench run and both P4 cases,
# takes about a minute, so CI runs all of it.
wait_for r14-place
step r14-floorplan-checks make r14-check-floorplan r14-check-place
step r14-spare-reach-fails-on-bad-input make r14-check-place-fail
step r14-placement-checks make r14-check-place-ci
step r14-placement-checks-fail-on-unclocked-flop make r14-check-place-ci-fail
start r14-equivalence make r14-equiv-place
start r14-early signoff run signoff/bushtit_vmc_r14.toml --early build/r14/flow/3_place.def -j 4 --out build/signoff/ci-r14-early
step r14-trace make r14-trace
step r14-trace-fails-on-bad-input make r14-trace-fail
finish

if [ -n "$failures" ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
