#!/usr/bin/env bash
# Continuous-integration checks; each step's log is kept under build/ci
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - started)) s), last lines of build/ci/$name.log:"
        tail -n 25 "build/ci/$name.log" | sed 's/^/      /'
    fi
}

# reference model and its committed cases
step model make model

# the bench on the RTL at both levels, with coverage and mutants, as sign-off runs them
step function-tile signoff run signoff/sdm_tile.toml --only "${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}"
step function-top signoff run signoff/sdm_top.toml --only "${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}"

# own simulation checks, each also seen to fail on its bad input
step xcheck make xcheck
step xcheck-bad make xcheck-bad
step latency make latency
step latency-bad make latency-bad
step status-unit make status-unit
step status-unit-bad make status-unit-bad

# collects of ring nodes 0 and 2 while their posted access completes, and each node without its hold
step ring-collect make ring-collect
step ring-collect-bad make ring-collect-bad

# tile through global placement, layout checks, equivalence with the RTL
step flow-tile make ci-flow

# the placed tile and its settings against the floorplan and scan targets
step floorplan-tile make check-floorplan-tile

# scan shift through every chain of the placed tile, and a wrong chain length that must fail
step scan-shift-tile make scan-shift-tile
step scan-shift-bad make scan-shift-bad

# the integration notes' pin table against the pin file that fixes the top's pins, and a moved pin that must fail
step pin-table make pin-table-check
step pin-table-bad make pin-table-bad

# early sign-off: the tile on its placed DEF, the top on its netlist
step early make early

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
