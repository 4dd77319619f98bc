#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh
# Four-state reset simulation in Icarus
# ------------------------------------------------------------------------------
# Runs from the project root on the RTL in RTL_DIR, or on the netlist in
# NETLIST (the synthesized or placed one) with the kit's cell models.
set -euo pipefail

RTL_DIR=${RTL_DIR:-rtl}
NETLIST=${NETLIST:-}
WORK_DIR=${WORK_DIR:-build/sims/four_state}
CELL_DIR=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL=model/sky130_sram_2kbyte_1rw1r_32x512_8.sv

if [[ -n $NETLIST ]]; then
    [[ -f $NETLIST ]] || { echo "FOUR STATE FAIL: no netlist $NETLIST"; exit 1; }
    design_files=("$NETLIST")
    name=netlist
else
    design_files=("$RTL_DIR"/*.sv)
    name=rtl
fi
mkdir -p "$WORK_DIR"
log=$WORK_DIR/four_state_$name.log

# Kit cells as functional models, flops with one unit of delay
start=$(date +%s)
iverilog -g2012 -o "$WORK_DIR/four_state_$name.vvp" -s four_state_tb -I tests/common \
    -DFUNCTIONAL -DUNIT_DELAY=#1 \
    tests/four_state/four_state_tb.sv "${design_files[@]}" "$SRAM_MODEL" \
    "$CELL_DIR/primitives.v" "$CELL_DIR/sky130_fd_sc_hd.v" \
    > "$WORK_DIR/compile_$name.log" 2>&1 || {
    grep -v 'sorry: constant selects' "$WORK_DIR/compile_$name.log" | tail -20
    echo "FOUR STATE FAIL: compile error"
    exit 1
}

status=0
vvp -n "$WORK_DIR/four_state_$name.vvp" > "$log" 2>&1 || status=$?
grep -v "^VCD\|^\$\|\$finish called\|^FOUR STATE" "$log" || true
verdict=$(grep -E '^FOUR STATE (PASS|FAIL)' "$log" | tail -1 || true)
echo "$name run: $(( $(date +%s) - start )) s"
if [[ $status -ne 0 || $verdict != "FOUR STATE PASS"* ]]; then
    echo "${verdict:-FOUR STATE FAIL: simulation ended without a verdict (exit $status)}"
    exit 1
fi
echo "$verdict ($name)"
