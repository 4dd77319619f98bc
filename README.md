# tcspc_backend

`tcspc_backend` is the digital back end of a 64-channel MCP-PMT photon-timing
readout chip in sky130 (sky130_fd_sc_hd cells and ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros). Sixteen TAC-ADC lanes deliver one
conversion each per 20 MHz period. The block removes each lane's sliding-scale
dither, joins the fine code to the coarse counter, applies a per-channel,
16-segment gain and offset, folds the time into the laser period and counts every
event in a 512-bin, 32-bit histogram of its quadrant at 80 MHz, four events per
cycle. On each time-zero sync the two histogram pages swap and the filled page
drains to a 32-bit valid/ready readout port at 40 MHz. A register ring on its own
10 MHz clock holds the configuration, the per-channel registers, rate counters and
gain-table access.

![Layout of tcspc_backend, routing layers met1 to met4 over the ten SRAM macros](runs/layout.png)

The picture shows the routed layout of run 15 (release 1.2): the eight histogram
pages in four quadrant columns at the north, the two gain macros in the gain row,
and the lanes, serializers and correction pipelines in the south band.

## State

Release 1.2 is commit ff99d2d, built by run 15: `SIGNOFF_RECORD=1 make signoff`
in a fresh clone of that commit, from an empty build folder, with twelve threads.
Its sign-off command ended with `SIGNOFF PASS` on all 29 of its checks, and the
own checks of `make signoff` ended with `signoff checks: 8 passed, 0 failed`, so
every target of the specification that the project checks is met on release 1.2.
`signoff run signoff/tcspc_backend.toml --release` on the same build ended with
`SIGNOFF PASS tcspc_backend: 30 passed`, its record check among them, and
`make views` built every view on the same build and passed its checks. The
README's figures, the timing summary and the integration notes come from run 15,
and runs/15_release_1_2.rst records it.

Run 15 repeats runs 13 and 14 exactly. Its routed database equals run 13's, and
its final netlist and DEF equal run 14's, byte for byte. Runs 13 and 14 hold the
causes and fixes behind this layout (runs/13_clock_rows.rst and
runs/14_ring_clock_root.rst).

Release 1.1 is commit 2cd10cf (run 12), with `SIGNOFF PASS` from the sign-off
command, also with `--release`. It misses the clk_main insertion cap (3.254 ns at
ss against 3.0), so its own checks end with `signoff checks: 5 passed, 3 failed`.
Release 1.0 is commit d777df3 (run 09), whose sign-off command failed on slack,
clocks and electrical.

## Targets and results

The table below holds the specification's targets against release 1.1 (run 12)
and release 1.2 (run 15). The sign-off figures come from the sign-off command,
the clock figures from scripts/clock_report.tcl in the same run on the sign-off
parasitics. Figures that rest on the SRAM's typical-only Liberty view are
estimates. The result column judges run 15.

| Target | Specification | Run 12 (release 1.1) | Run 15 (release 1.2) | Result |
|---|---|---|---|---|
| setup at ss 1.60 V 100 C, 5% OCV | slack >= 0 | +2.521 ns func, +6.691 ns shift | +2.617 ns func, +6.699 ns shift | met |
| hold at ss, tt and ff, both modes | slack >= 0 | +0.014 ns at ff in func, +0.051 ns in shift | +0.032 ns at ff in func, +0.043 ns in shift | met |
| port skew | 1.5 ns in shift, 0.5 ns for clk_main in func | 1.373 ns in shift, 0.221 ns for clk_main in func | 1.176 ns in shift, 0.197 ns for clk_main in func | met |
| slew and load | 1.0 ns and the cells' and SRAM's load limits | 0.827 ns, SRAM outputs within 22.9 fF of 27.56 | 0.873 ns, SRAM outputs within 24.7 fF of 27.56 | met |
| clock-pin slew at typical | <= 150 ps | 133.0 ps | 133.8 ps | met |
| insertion delay, clk_main sinks | <= 3.0 ns | 3.254 ns at ss | 2.919 ns at ss | met |
| insertion delay, divided sinks and forwarded pins | <= 3.5 ns | clk_adc 3.146, clk_rd 3.050, lane_clk 3.126, rd_clk 3.438 ns | clk_adc 2.797, clk_rd 2.780, lane_clk 3.226, rd_clk 3.313 ns | met |
| skew within a domain and on crossings | <= 0.6 ns | clk_main 0.542, clk_adc 0.322, clk_rd 0.087 ns | clk_main 0.488, clk_adc 0.381, clk_rd 0.109, clk_cfg 0.597 ns, crossings 0.294 ns | met |
| throughput | 4 events per cycle | 4.0 | 4.0 | met |
| cells | about 37,000, ceiling 74,000 | 46,634 synthesized, 55,848 placed | 46,634 synthesized, 55,440 placed | met |
| outline | 1.5:1, long side south, 46% | core 3,261.86 x 2,176.00 um, die 7,213,268 um2 | core 3,261.86 x 2,176.00 um, die 7,213,268 um2 | met |
| signal layers | met1 to met4 | no signal wire on met5 | no signal wire on met5 | met |
| static drop per rail | <= 3% | 0.05% | 0.055% (estimate, fed over every met5 strap) | met |
| power at the workload | none | 148.0 mW | 141.7 mW (estimate, typical-only SRAM view) | |
| DRC, LVS and antennas | clean | clean | 0 markers, LVS matched, no antenna net | met |

## Status

Run 15's sign-off command passed all 29 of its checks, among them bench,
gate-level simulation, coverage (98.4% of lines, 98.2% of branches), mutants (27
of 30, 19 of 20), equivalence, crossings, slack, clocks, electrical, routing,
antenna, DRC, LVS, power and static drop. The project's own checks passed: the
clock reports in both modes at both corners, the arrival summary, the
divider-phase, four-state and scan-flush simulations on the final netlist and the
floorplan check. `make views` built every view on run 15 and passed its checks.
doc/timing.rst gives the slack of every clock and crossing of run 15.

Run 13 added a third clock row along the channel between the page B and page A
rows, where the bank logic lies, and made the tree's balance stop 0.30 ns before
the latest unpadded branch, so that only the ECO's trim on the routed tree
balances the last step. The clk_main insertion delay fell from 3.254 ns to
2.919 ns. With the clk_main tree earlier, the ring's flip-flops, which shift on
clk_main through the ring's own tree, came to lag the mean register arrival by
1.58 ns in shift. Run 14's ECO turns the ring's clock root into an inverter behind
an inverter beside the ring's clock mux, which took that lag to 1.18 ns.

The RTL is frozen at commit 20af8dc. Synthesis at rate-counter width 12 gives
366,967 um2 of cells, 417,311 um2 after scan replacement, and 2,845,385 um2 of
macros. At 46% utilization and 1.5:1 that gives a core of 3,261.86 x 2,176.00 um.

The open items follow in order of work.

1. The narrow margins of release 1.2. The clk_cfg skew is 0.597 ns against 0.6.
   Its cause is traced in run 15's record: the ring's tree has no balance step,
   its latest flip-flops hang on a group whose taps lie up to 1,000 um apart at
   the east end of the south band, and its earliest on one-flip-flop leaves beside
   the ring's north pins. The fix it points to, a balance of the ring's branches
   in the ECO's clock trim on the routed parasitics, is not built. The clk_main
   insertion delay keeps 0.08 ns under its cap and the rd_clk pin 0.19 ns, and
   hold at ff is +0.032 ns in func and +0.043 ns in shift.
2. The timing views relate the lane and readout ports to clk_main, since the model
   writer keeps no arc on a clock generated inside the block. It stands in
   signoff/pending as timing_views.
3. The ECO repairs hold at ss in the functional mode only, and reports hold at ff.
   The antenna repair loop is written twice, in flow/route.tcl and
   flow/eco_route.tcl.

## Tools

The project needs these tools on the PATH: the `signoff` command (the project's
sign-off, and only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Magic and Netgen, with the sky130A kit at
`$PDK_ROOT` (sky130_fd_sc_hd, sky130_sram_macros and the kit's OpenRCX rules).
Nothing of the kit is copied into the repository.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/tcspc_backend.toml --only lock,design,bench,mutants,coverage`,
the divider-phase and four-state simulations on the RTL, the flow through
placement, the floorplan and scan check, `signoff run --early` on the placed
database and the scan flush through all 16 chains, and ends with a line
`ci: N passed, M failed`.

The flow runs one stage per database under `build/tcspc_backend/`:

    make synth floorplan pdn place cts route eco finish   # stages, THREADS=8 by default
    make signoff                                          # full sign-off and own checks, hours
    SIGNOFF_RECORD=1 make signoff                         # the same, writing runs/signoff.csv
    make views                                            # hand-off views and their checks
    make release                                          # make signoff, then make views
    make timing_summary RUN=NN RUN_COMMIT=HASH RUN_DATE=YYYY-MM-DD   # doc/timing.rst

A stage is rebuilt when the content of its inputs changes. `build/` is a working
folder and is never committed. `make signoff` builds the GDS, runs the sign-off
command with every check, then the project's own checks: the clock report in
both modes at both corners, the clock arrival check, the divider-phase,
four-state and scan-flush simulations on the final netlist, and the floorplan
check on the final database. `make timing_summary` times the built layout again
in OpenSTA, one mode and corner a session on sign-off's parasitics, and writes
doc/timing.rst with the run's number, commit and date.

## Hand-off views

`make views` writes the views below from the final database into
`build/tcspc_backend/views/`, after emptying that folder, and checks them with
scripts/check_views.sh: pins, sides and layers of the abstract, the merged SRAM
layouts, both netlists, both constraint files, and each corner's timing model
against the netlist and SPEF timing of the same ports (a model shifted by 0.3 ns
is seen to fail). doc/integration.rst, section 8, says how to load each of them.

| View | File | Content |
|---|---|---|
| GDS | tcspc_backend.gds | the final layout with the kit cells' and SRAM macros' layouts merged |
| LEF abstract | tcspc_backend.lef | outline, pins with layer and side, obstructions on met1 to met4, supply pins on met5 |
| Liberty, ss, tt and ff | tcspc_backend_slow.lib, _typical.lib, _fast.lib | an arc for every port that func times, one corner a session |
| Netlist | tcspc_backend.v, tcspc_backend_power.v | the final netlist without and with supply pins |
| SPEF, ss, tt and ff | tcspc_backend_slow.spef, _typical.spef, _fast.spef | from the final database |
| SDC, func and shift | tcspc_backend_func.sdc, tcspc_backend_shift.sdc | the block's boundary constraints of each mode |

The timing models relate the lane and readout ports to clk_main's rising edge,
since the model writer keeps no arc on a clock generated inside the block or on
an output port, and they carry no OCV derate. Which clk_main edge of four (lane)
or two (readout) captures is stated in the functional constraints view. This
stands in signoff/pending as timing_views.

## Contents

The folders are listed below.

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `tcspc_backend` |
| model/ | reference model and the SRAM simulation model |
| tb/ | self-checking testbench, eleven runs |
| tests/ | own simulations: divider phase, four-state reset, scan flush |
| constraints/ | func.sdc and shift.sdc |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | CI and sign-off drivers, floorplan, clock, view and target checks, the timing summary generator |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | interface specification, implementation specification, design review, integration notes, timing summary (generated) |
| runs/ | run table, run records, sign-off record and the layout picture |
