#!/usr/bin/env bash
# ABOMEY-IQP reset four-state check
set -euo pipefail
cd "$(dirname "$0")/.."

work=${XCHECK_WORK:-build/checks/reset_xcheck}
netlist=${XCHECK_NETLIST:-${FLOW_BUILD:-build/flow}/synth.v}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
rm -rf "$work"
mkdir -p "$work"

# Run one build of the bench
# Lines of the bench get the name of the run, so that the RTL and gate-level results stay apart.
run_bench() {
    local run=$1
    timeout 1200 vvp -n "$work/$run.vvp" | sed -u "s/^reset_xcheck: /reset_xcheck: $run: /" | tee "$work/$run.log" || true
    grep -q "^reset_xcheck: $run: PASS" "$work/$run.log"
}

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

# Build the RTL with Icarus
# Icarus cannot take the concurrent assertions of the handshake, so only the immediate ones are kept.
echo "reset_xcheck: building the RTL with Icarus"
iverilog -g2012 -gsupported-assertions -s reset_xcheck_tb -o "$work/rtl.vvp" \
    $files tb/models/fakeram_256x128.sv tb/reset/reset_xcheck_tb.sv > "$work/iverilog_rtl.log" 2>&1 || {
    grep -v 'sorry: constant selects' "$work/iverilog_rtl.log" | head -20
    echo "reset_xcheck: FAIL building the RTL simulation"
    exit 1
}

# Map the netlist onto the kit's cell models
# The kit has Verilog models for its RVT cells only. The function does not depend on the threshold voltage, so the
# LVT and SLVT cells of the netlist are renamed to their RVT twins in a copy.
for file in "$netlist" "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
    if [ ! -f "$file" ]; then
        echo "reset_xcheck: FAIL no $file"
        exit 1
    fi
done
echo "reset_xcheck: netlist $netlist ($(date -r "$netlist" '+%Y-%m-%d %H:%M'))"
sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist.v"

# Build the netlist with Icarus
# A state register without reset stays X in the gates, where a case statement in the RTL falls to its default
# branch and hides it.
echo "reset_xcheck: building the netlist with Icarus"
iverilog -g2012 -s reset_xcheck_tb -o "$work/gates.vvp" "$work/netlist.v" \
    "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    tb/models/fakeram_256x128.sv tb/reset/reset_xcheck_tb.sv > "$work/iverilog_gates.log" 2>&1 || {
    grep -v 'sorry: ifnone with an edge-sensitive path' "$work/iverilog_gates.log" | head -20
    echo "reset_xcheck: FAIL building the netlist simulation"
    exit 1
}

# Run both
failed=""
run_bench rtl || failed="$failed rtl"
run_bench gates || failed="$failed gates"
if [ -n "$failed" ]; then
    echo "reset_xcheck: FAIL (${failed# })"
    exit 1
fi
echo "reset_xcheck: PASS"
