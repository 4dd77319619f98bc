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

The picture shows the routed layout of run 07: the eight histogram pages in four
quadrant columns at the north, the two gain macros in the gain row, and the lanes,
serializers and correction pipelines in the south band.

## Targets and results

The table below holds the specification's targets against the measured results
of run 07, which runs/07_second_eco_repair.rst records. That run is
`SIGNOFF_RECORD=1 make signoff` in a fresh clone of commit 4c9e24b, run once
from an empty build folder to the end without a stop, with the ECO stage in the
chain. The sign-off figures come from that run's sign-off command and the clock
figures from scripts/clock_report.tcl in the same run on the sign-off
parasitics. Figures that rest on the SRAM's typical-only Liberty view are
estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_main setup at ss 1.60 V 100 C, 5% OCV | slack >= 0 at 12.5 ns | +2.477 ns in func | sign-off, run 07 |
| hold at ss, tt and ff, both modes | slack >= 0 | met at every corner in both modes, worst +0.013 ns at ff | sign-off, run 07 |
| shift-mode ports | the tester's 20 ns budgets | met, output setup +6.658 ns at ss | sign-off, run 07 |
| slew and load | 1.0 ns, the cells' and SRAM's load limits | 14 pins over at ss on two nets (1.018 ns worst), no pin over its load limit | sign-off, run 07, open |
| clock-pin slew at typical | <= 150 ps | 151.9 ps, 24 of 7,992 pins over | sign-off, run 07, open |
| insertion delay, clk_main sinks | <= 3.0 ns | 3.736 ns at ss | clock report, run 07, open |
| insertion delay, divided sinks and forwarded pins | <= 3.5 ns | at ss clk_adc 3.424 ns, clk_rd 3.554 ns, lane_clk 3.517 ns, rd_clk 3.895 ns | clock report, run 07, clk_rd, lane_clk and rd_clk open |
| skew within a domain and on crossings | <= 0.6 ns | at ss clk_main 0.894 ns, clk_adc 0.432 ns, every crossing within 0.370 ns; the fast corner meets every item | clock report, run 07, clk_main open |
| throughput | 4 events per cycle | 4.0 | bench workload |
| cells | about 37,000, ceiling 74,000 | 46,634 synthesized, 54,067 placed | run 01, run 07 |
| outline | 1.5:1, long side south, 46% | core 3,261.86 x 2,176.00 um, 45.97% at floorplan | run 07 |
| signal layers | met1 to met4 | no signal wire on met5 | check_floorplan and sign-off, run 07 |
| static drop per rail | <= 3% | 0.05% (estimate, fed over every met5 strap) | sign-off, run 07 |
| power at the workload | none | 133.4 mW (estimate, typical-only SRAM view) | sign-off, run 07 |
| DRC, LVS and antennas | clean | 0 markers, LVS matched, no antenna net | sign-off, run 07 |

## Status

The block is not signed off. Run 07's sign-off command ended with
`SIGNOFF FAIL`: 27 checks passed, among them bench, gate-level simulation,
coverage (98.4% of lines, 98.2% of branches), mutants, equivalence, crossings,
slack, routing, antenna, DRC, LVS, power and static drop. Every setup, hold,
recovery, removal and pulse-width item passed in both modes at all three
corners. Two checks failed. Electrical failed on 14 pins over the 1.0 ns slew
limit at ss: twelve on one net from a placement buffer to the port buffer of
cfg_out_data[14], at 1.018 ns, and the port buffer of rd_data[20] at 1.005 ns.
Clocks failed on the clock-pin slew at typical, 151.9 ps against 150 on 24
pins. The run wrote runs/signoff.csv. Both misses are listed in
signoff/pending after the run, and `signoff run --only electrical,clocks` on the
same build then read both checks as OPEN.

The project's own checks in the same run passed the fast-corner clock reports,
the divider-phase, four-state and scan-flush simulations on the final netlist,
and the floorplan check. The slow-corner clock reports fail on clk_main
insertion and skew, the clk_rd flops and both forwarded-clock pins, as the table
shows, and the arrival summary fails with them. These stand as own rows in
signoff/pending.

The RTL is frozen at commit 20af8dc. Synthesis at rate-counter width 12 gives
366,967 um2 of cells, 417,311 um2 after scan replacement, and 2,845,385 um2 of
macros. At 46% utilization and 1.5:1 that gives a core of 3,261.86 x 2,176.00 um.

The open items, in order of work, follow.

1. The clock tree's latency. The longest clk_main paths pass six clkbuf_16
   levels and the gate, each level 0.42 to 0.71 ns at ss, where the plan's
   budget counts a root, a spine, the gate and a leaf. Run 07's record gives the path and two trials on the trunk
   and the taps that did not bring it down. Gates beside their sinks without
   a tap level, or a third clock row north of the page B row, are the next
   trials.
2. The slew on the cfg_out_data[14] and rd_data[20] port-buffer nets, which the
   ECO's repair left over its target. A trial that sized up the drivers still
   over the target mended rd_data[20] only, since the ECO's own rerouting added
   31 fF to the other net after its repair (run 07's record, section 8).
3. The clock-pin slew on 24 pins at typical.
4. The flow's stage timing after routing, which extracts in the session and
   reads hold misses of up to 0.205 ns in func that sign-off does not find. The
   same session with sign-off's SPEF read in finds none (run 07's record,
   section 7).
5. The per-corner Liberty timing views from `make views`, which have no arc
   for the ports timed on the forwarded clocks (the lane and readout ports).
   Until they do, those interfaces are timed from the netlist and SPEF views.

## Tools

The project needs these tools on the PATH: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD,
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
