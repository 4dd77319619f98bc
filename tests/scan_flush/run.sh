#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh
# Scan flush simulation of the stitched netlist in Icarus
# ------------------------------------------------------------------------------
# Runs from the project root on NETLIST, by default the netlist that placement
# writes after stitching the chains.
set -euo pipefail

NETLIST=${NETLIST:-build/tcspc_backend/4_place.v}
WORK_DIR=${WORK_DIR:-build/sims/scan_flush}
CELL_DIR=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL=model/sky130_sram_2kbyte_1rw1r_32x512_8.sv

[[ -f $NETLIST ]] || { echo "SCAN FLUSH FAIL: no netlist $NETLIST"; exit 1; }
mkdir -p "$WORK_DIR"
log=$WORK_DIR/scan_flush.log
start=$(date +%s)

# Chains and reset nets from the netlist's own connections
python3 tests/scan_flush/scan_chains.py "$NETLIST" "$WORK_DIR/scan_chains.svh" \
    > "$WORK_DIR/scan_chains.txt" 2>&1 || {
    cat "$WORK_DIR/scan_chains.txt"
    echo "SCAN FLUSH FAIL: chains not traced"
    exit 1
}
head -1 "$WORK_DIR/scan_chains.txt"

# Kit cells as functional models, flops with one unit of delay
iverilog -g2012 -o "$WORK_DIR/scan_flush.vvp" -s scan_flush_tb -I tests/common -I "$WORK_DIR" \
    -DFUNCTIONAL -DUNIT_DELAY=#1 \
    tests/scan_flush/scan_flush_tb.sv "$NETLIST" "$SRAM_MODEL" \
    "$CELL_DIR/primitives.v" "$CELL_DIR/sky130_fd_sc_hd.v" \
    > "$WORK_DIR/compile.log" 2>&1 || {
    tail -20 "$WORK_DIR/compile.log"
    echo "SCAN FLUSH FAIL: compile error"
    exit 1
}

status=0
vvp -n "$WORK_DIR/scan_flush.vvp" > "$log" 2>&1 || status=$?
grep -v "^VCD\|^\$\|\$finish called\|^SCAN FLUSH\|pattern intact$" "$log" || true
verdict=$(grep -E '^SCAN FLUSH (PASS|FAIL)' "$log" | tail -1 || true)
echo "run time: $(( $(date +%s) - start )) s"
if [[ $status -ne 0 || $verdict != "SCAN FLUSH PASS"* ]]; then
    echo "${verdict:-SCAN FLUSH FAIL: simulation ended without a verdict (exit $status)}"
    exit 1
fi
echo "$verdict"
