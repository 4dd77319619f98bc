#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh
# Divider phase simulation in Icarus
# ------------------------------------------------------------------------------
# Runs from the project root. RTL_DIR selects the RTL, NETLIST a scan-stitched
# netlist (the random scan data then replaces the forced phase state).
set -euo pipefail

RTL_DIR=${RTL_DIR:-rtl}
NETLIST=${NETLIST:-}
WORK_DIR=${WORK_DIR:-build/sims/divider_phase}
CELL_DIR=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL=model/sky130_sram_2kbyte_1rw1r_32x512_8.sv

mkdir -p "$WORK_DIR"
log=$WORK_DIR/divider_phase.log

# Design sources and the names of the internal clocks
if [[ -n $NETLIST ]]; then
    [[ -f $NETLIST ]] || { echo "DIVIDER PHASE FAIL: no netlist $NETLIST"; exit 1; }
    design_files=("$NETLIST")
    defines=(-DSCAN_NETLIST)
    clock_nets=$(python3 tests/divider_phase/clock_nets.py "$NETLIST" \
        'g_lane[0].u_lane.u_clock_gate.u_cell' 'u_drain.u_clock_gate_rd.u_cell') || {
        echo "DIVIDER PHASE FAIL: internal clocks not found in $NETLIST"
        exit 1
    }
    defines+=("-DADC_CLOCK=dut.$(sed -n 1p <<< "$clock_nets")"
              "-DRD_CLOCK=dut.$(sed -n 2p <<< "$clock_nets")")
else
    design_files=("$RTL_DIR"/*.sv)
    defines=(-DPHASE_COUNTER=dut.u_clock_reset.phase)
fi

# Kit cells as zero-delay functional models, flops with one unit of delay
iverilog -g2012 -o "$WORK_DIR/divider_phase.vvp" -s divider_phase_tb -I tests/common \
    -DFUNCTIONAL -DUNIT_DELAY=#1 "${defines[@]}" \
    tests/divider_phase/divider_phase_tb.sv "${design_files[@]}" "$SRAM_MODEL" \
    "$CELL_DIR/primitives.v" "$CELL_DIR/sky130_fd_sc_hd.v" \
    > "$WORK_DIR/compile.log" 2>&1 || {
    grep -v 'sorry: constant selects' "$WORK_DIR/compile.log" | tail -20
    echo "DIVIDER PHASE FAIL: compile error"
    exit 1
}

status=0
vvp -n "$WORK_DIR/divider_phase.vvp" > "$log" 2>&1 || status=$?
grep -v "^VCD\|^\$\|\$finish called" "$log" | grep -v "DIVIDER PHASE" || true
verdict=$(grep -E '^DIVIDER PHASE (PASS|FAIL)' "$log" | tail -1 || true)
if [[ $status -ne 0 || $verdict != "DIVIDER PHASE PASS"* ]]; then
    echo "${verdict:-DIVIDER PHASE FAIL: simulation ended without a verdict (exit $status)}"
    exit 1
fi
echo "$verdict"
