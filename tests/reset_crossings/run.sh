#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh
# Reset crossing simulation in Icarus
# ------------------------------------------------------------------------------
# Runs from the project root on the RTL in RTL_DIR. The testbench reaches
# inside the RTL by name, so it has no netlist run.
set -euo pipefail

RTL_DIR=${RTL_DIR:-rtl}
WORK_DIR=${WORK_DIR:-build/sims/reset_crossings}
CELL_DIR=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL=model/sky130_sram_2kbyte_1rw1r_32x512_8.sv

mkdir -p "$WORK_DIR"
log=$WORK_DIR/reset_crossings.log
start=$(date +%s)

# Kit cells as zero-delay functional models
iverilog -g2012 -o "$WORK_DIR/reset_crossings.vvp" -s reset_crossings_tb -I tests/common \
    -DFUNCTIONAL -DUNIT_DELAY= \
    tests/reset_crossings/reset_crossings_tb.sv "$RTL_DIR"/*.sv "$SRAM_MODEL" \
    "$CELL_DIR/primitives.v" "$CELL_DIR/sky130_fd_sc_hd.v" \
    > "$WORK_DIR/compile.log" 2>&1 || {
    grep -v 'sorry: constant selects' "$WORK_DIR/compile.log" | tail -20
    echo "RESET CROSSINGS FAIL: compile error"
    exit 1
}

status=0
vvp -n "$WORK_DIR/reset_crossings.vvp" > "$log" 2>&1 || status=$?
grep -v "^VCD\|^\$\|\$finish called\|^RESET CROSSINGS" "$log" || true
verdict=$(grep -E '^RESET CROSSINGS (PASS|FAIL)' "$log" | tail -1 || true)
echo "run: $(( $(date +%s) - start )) s"
if [[ $status -ne 0 || $verdict != "RESET CROSSINGS PASS"* ]]; then
    echo "${verdict:-RESET CROSSINGS FAIL: simulation ended without a verdict (exit $status)}"
    exit 1
fi
echo "$verdict"
