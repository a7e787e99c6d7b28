#!/usr/bin/env bash
# ABOMEY-IQP reset four-state check
set -euo pipefail
cd "$(dirname "$0")/.."

work=${XCHECK_WORK:-build/checks/reset_xcheck}
mkdir -p "$work"

# Collect the RTL
# A file given on the command line takes the place of the design file of the same name, to try a broken copy.
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for replacement in "$@"; do
    name=$(basename "$replacement")
    if [[ " $files " != *"/$name "* ]]; then
        echo "reset_xcheck: FAIL $name is not a design file"
        exit 1
    fi
    files=$(echo " $files " | sed "s| [^ ]*/$name | $replacement |")
    echo "reset_xcheck: using $replacement for $name"
done

# Build with Icarus
# Icarus cannot take the concurrent assertions of the handshake, so only the immediate ones are kept.
echo "reset_xcheck: building with Icarus"
iverilog -g2012 -gsupported-assertions -s reset_xcheck_tb -o "$work/reset_xcheck.vvp" \
    $files tb/models/fakeram_256x128.sv tb/reset/reset_xcheck_tb.sv > "$work/iverilog.log" 2>&1 || {
    grep -v 'sorry: constant selects' "$work/iverilog.log" | head -20
    echo "reset_xcheck: FAIL building the simulation"
    exit 1
}

# Run
vvp -n "$work/reset_xcheck.vvp" | tee "$work/sim.log" || true
if ! grep -q '^reset_xcheck: PASS' "$work/sim.log"; then
    echo "reset_xcheck: FAIL"
    exit 1
fi
