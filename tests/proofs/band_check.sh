#!/usr/bin/env bash
# Band level check proof
set -euo pipefail
cd "$(dirname "$0")/../.."

# Prove the rewrite for every power and gain
# A second argument names a broken copy of the miter, to see the proof fail.
source=${1:-tests/proofs/band_check.sv}
echo "band_check: proving $source with the Yosys SAT solver"
log=$(mktemp)
if yosys -p "read_slang $source --top band_check; proc; flatten; sat -prove same 1 -verify" > "$log" 2>&1 \
    && grep -q 'SAT proof finished - no model found: SUCCESS' "$log"; then
    echo "band_check: PASS the limit compare equals the ratio rule for all inputs"
    rm -f "$log"
else
    grep -E 'ERROR|failed|Time|power|gain' "$log" | head -20
    echo "band_check: FAIL"
    rm -f "$log"
    exit 1
fi
