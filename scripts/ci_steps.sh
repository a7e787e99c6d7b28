#!/usr/bin/env bash
# CI steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "ci: step $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: step $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: step $name FAILED in $((SECONDS - start)) s"
    fi
}

# Check committed vectors against the model
step model python3 model/run_all.py --check --no-studies

# Prove the band level rewrite
step proof tests/proofs/band_check.sh

# Check sources, bench, coverage and mutants
step function signoff run signoff/abomey_iqp.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-function -j 4

# Run the flow through global placement and its checks
step flow make ci-flow

# Judge constraints and taps on the placed database
step early make early

if [ $failed -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
