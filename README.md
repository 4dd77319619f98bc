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

The picture shows the routed layout of run 17 (release 1.3): the eight histogram
pages in four quadrant columns at the north, the two gain macros in the gain row,
and the lanes, serializers and correction pipelines in the south band.
runs/spares.png marks the 82 spare clusters of release 1.4 on run 20's layout,
drawn by scripts/layout_picture.py from the clusters that scripts/spare_places.tcl
lists.

## State

The working repository holds release 1.4's flow, which is not yet signed off.
Release 1.4 is to be a new base built from the RTL by the full flow, with four
metal revision tie cells behind IDENTITY bits 3:0 (still 0x7C50), 82 spare
clusters of 25 cells placed before the clock trees, the outline fixed at release
1.3's core, the ring balance and hold repair at ss and ff in both modes in the
flow's own repair stage, the layer RC written once in flow/parasitics.tcl, and
the routers' gcell lines moved off the site edges, which mends the DRT-1231 stops
on scan-flop reset pins at their cause (implementation specification, sections
8 and 12). Run 19 stopped in detailed routing with 30 met4 shorts at the histogram SRAMs'
east edges. Their cause was routing guides written from the die origin by
incremental global routing while the detailed router's grid starts 0.23 um east,
and the guides are now shifted onto the grid before every detailed route. Run 20
built commit 2b48233 in a fresh clone through the GDS and the sign-off step
(runs/20_release_1_4_build.rst). Routing converged with no violation, and the
sign-off command ended with `SIGNOFF FAIL` on electrical alone: a clock-gate
enable routed 1.5 mm round an SRAM has 1.18 ns of slew at ss against 1.0. The
own clock report failed on the clk_cfg skew at ss, 0.674 ns against 0.6, since
the ring balance left the earliest leaf unpadded. Two mends made during run 20,
a repeater halfway along the global route of such a net (commit e440dce) and the
pads that fit for such a leaf (commit fedc83e), were tried on copies of the build
only. The next release run is to be made from a commit that holds them. The
targets table below is still that of releases 1.2 and 1.3. The metal-only ECO of
release 1.5 (change CR-3) is not on this branch.

Release 1.3, the latest signed-off release, is commit 5e0bdc1, release 1.2 plus
one functional ECO: STATUS bit 3, DRAIN_BUSY, which reads 1 while a drain is in
progress (interface specification, sections 6.1 and 8.2, and change CR-1 of the
design review). The change is patched into release 1.2's final database, which
`make base` in that commit rebuilds from commit ff99d2d. `git checkout 5e0bdc1`
and `THREADS=12 make signoff` in a clone rebuild release 1.3 whole. The ECO also
balances the ring's clock tree, which took the clk_cfg skew from 0.597 ns to
0.444 ns at ss.

Release 1.3 was built by run 17: `SIGNOFF_RECORD=1 make signoff` in a fresh clone
of commit 5e0bdc1, from an empty build folder, with twelve threads, which built
the base and the ECO in one run. Its sign-off command ended with `SIGNOFF PASS`
on 30 checks, frozen among them, its own checks with `signoff checks: 8
passed, 0 failed`, and `signoff run --release` on the same build with `SIGNOFF
PASS tcspc_backend: 31 passed`. `make views` on the same build passed its checks, and
doc/timing.rst is generated from run 17. runs/17_release_1_3.rst records it.
Run 16 was the same flow's first run, in the working repository, and
runs/16_drain_busy_eco.rst gives the causes behind each step of the ECO. Run
17's databases equal run 16's byte for byte.

Two clock figures of release 1.3 are 1 ps worse than release 1.2's, though far
inside their limits. The rd_clk pin arrives at 3.314 ns at ss against 3.313 ns,
and the clk_main to clk_adc crossing skew is 0.295 ns against 0.294 ns. They
stand in signoff/pending as eco_rd_clk_pin and eco_crossing_skew, with their
cause. runs/18_eco_clock_figures.rst traces them and records five trials of the
ECO stages, none of which was taken into the flow.

Release 1.2 is commit ff99d2d, built by run 15: `SIGNOFF_RECORD=1 make signoff`
in a fresh clone of that commit, from an empty build folder, with twelve threads.
Its sign-off command ended with `SIGNOFF PASS` on all 29 of its checks, its own
checks with `signoff checks: 8 passed, 0 failed`, and `signoff run --release` on
the same build with `SIGNOFF PASS tcspc_backend: 30 passed`. runs/15_release_1_2.rst
records it. Release 1.2 stays buildable: `git checkout ff99d2d` and `THREADS=12
make signoff` build it whole, and `make base` in commit 5e0bdc1 rebuilds its final
database under `build/base/tree/` and checks its final netlist and DEF against
run 15's.

Release 1.1 is commit 2cd10cf (run 12), with `SIGNOFF PASS` from the sign-off
command, also with `--release`. It misses the clk_main insertion cap (3.254 ns at
ss against 3.0), so its own checks end with `signoff checks: 5 passed, 3 failed`.
Release 1.0 is commit d777df3 (run 09), whose sign-off command failed on slack,
clocks and electrical.

## Targets and results

The table below holds the specification's targets against release 1.2 (run 15,
commit ff99d2d) and release 1.3 (run 17, commit 5e0bdc1). The sign-off figures
come from the sign-off command, the clock figures from scripts/clock_report.tcl
in the same run on the sign-off parasitics. Figures that rest on the SRAM's
typical-only Liberty view are estimates. The result column judges run 17.

| Target | Specification | Run 15 (release 1.2) | Run 17 (release 1.3) | Result |
|---|---|---|---|---|
| setup at ss 1.60 V 100 C, 5% OCV | slack >= 0 | +2.617 ns func, +6.699 ns shift | +2.595 ns func, +6.698 ns shift | met |
| hold at ss, tt and ff, both modes | slack >= 0 | +0.032 ns at ff in func, +0.043 ns in shift | +0.103 ns at ff in func, +0.101 ns in shift | met |
| port skew | 1.5 ns in shift, 0.5 ns for clk_main in func | 1.176 ns in shift, 0.197 ns for clk_main in func | 1.172 ns in shift, 0.197 ns for clk_main in func | met |
| slew and load | 1.0 ns and the cells' and SRAM's load limits | 0.873 ns, SRAM outputs within 24.7 fF of 27.56 | 0.873 ns, SRAM outputs within 24.7 fF of 27.56 | met |
| clock-pin slew at typical | <= 150 ps | 133.8 ps | 133.8 ps | met |
| insertion delay, clk_main sinks | <= 3.0 ns | 2.919 ns at ss | 2.919 ns at ss | met |
| insertion delay, divided sinks and forwarded pins | <= 3.5 ns | clk_adc 2.797, clk_rd 2.780, lane_clk 3.226, rd_clk 3.313 ns | clk_adc 2.797, clk_rd 2.780, lane_clk 3.226, rd_clk 3.314 ns | met |
| skew within a domain and on crossings | <= 0.6 ns | clk_main 0.488, clk_adc 0.381, clk_rd 0.109, clk_cfg 0.597 ns, crossings 0.294 ns | clk_main 0.488, clk_adc 0.381, clk_rd 0.109, clk_cfg 0.444 ns, crossings 0.295 ns | met |
| throughput | 4 events per cycle | 4.0 | 4.0 | met |
| cells | about 37,000, ceiling 74,000 | 46,634 synthesized, 55,440 placed | 46,688 synthesized, 55,535 placed | met |
| outline | 1.5:1, long side south, 46% | core 3,261.86 x 2,176.00 um, die 7,213,268 um2 | unchanged | met |
| signal layers | met1 to met4 | no signal wire on met5 | no signal wire on met5 | met |
| static drop per rail | <= 3% | 0.055% (estimate, fed over every met5 strap) | 0.055% (estimate) | met |
| power at the workload | none | 141.7 mW (estimate, typical-only SRAM view) | 141.7 mW (estimate) | |
| DRC, LVS and antennas | clean | 0 markers, LVS matched, no antenna net | 0 markers, LVS matched, no antenna net | met |

## Status

Run 17's sign-off command passed every check, among them frozen (placement,
pins, pin order, outline and clock tree kept from release 1.2's final database,
with the new sinks and the ring's balance cells excepted), bench (twelve runs, the
new drain_status run with them), gate-level simulation, coverage (98.4% of lines,
98.2% of branches), mutants (27 of 30, 19 of 20), equivalence of the final
netlist with the new synthesized netlist, RTL equivalence, crossings, slack,
clocks, electrical, routing, antenna, DRC, LVS, power and static drop. The clock
reports passed in both modes at both corners, and the divider-phase, four-state
and scan-flush simulations and the floorplan check passed on its final netlist
and database.

The ECO patched 3 flip-flops and 64 cone cells into release 1.2's final
database, swept 10 cells that the change left without load, and placed every new
cell in the fill, so that no cell of release 1.2 moved. The frozen check counted
101 cells added, 10 removed, none resized or moved, and 420 nets rerouted.
Repair on the extracted patch, one mode and corner a session, added 31 hold
buffers, which took hold at ff from +0.032 ns to +0.103 ns in func and from
+0.043 ns to +0.101 ns in shift, and the ring's balance added three clkbuf_2
ahead of its early branches.

The RTL of release 1.2 is that of commit 20af8dc. Release 1.3 changes
frame_control, drain, register_ring and the top level for STATUS bit 3 (commit
616bad5) and nothing else. Synthesis at rate-counter width 12 gives
366,967 um2 of cells for release 1.2, 417,311 um2 after scan replacement, and
2,845,385 um2 of macros. At 46% utilization and 1.5:1 that gives a core of
3,261.86 x 2,176.00 um, which release 1.3 keeps.

The open items follow in order of work.

1. Release 1.4 is not signed off. Run 20 failed sign-off's electrical check on
   net10485 (1.18 ns of slew at ss) and the own clock report on the clk_cfg
   skew at ss (0.674 ns). The mends of commits e440dce and fedc83e have not been
   through a full run. Run 20's lane_clk pin (3.281 ns) and shift port skew
   (1.336 ns) came closer to their caps than release 1.3's and are not traced,
   and its setup at ss in func fell to +1.685 ns from +2.595.
2. Release 1.3's rd_clk pin and clk_main to clk_adc crossing skew are 1 ps
   worse than release 1.2's and stand in signoff/pending as eco_rd_clk_pin and
   eco_crossing_skew (run 18).
3. The timing views relate the lane and readout ports to clk_main, since the model
   writer keeps no arc on a clock generated inside the block. It stands in
   signoff/pending as timing_views.
4. The drain_status run cannot tell a drain status register one clk_main cycle
   late, which the specification's window allows, so three hand-made mutants of
   it pass. Spare flops join no scan chain, so a bit that a metal change builds
   from one is not scan tested (implementation specification, section 12.2).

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

    make synth floorplan pdn place spares cts route eco repair finish   # the stages of the layout, THREADS=8 by default
    make signoff                                          # full sign-off and own checks, hours
    SIGNOFF_RECORD=1 make signoff                         # the same, writing runs/signoff.csv
    make views                                            # hand-off views and their checks
    make release                                          # make signoff, then make views
    make timing_summary RUN=NN RUN_COMMIT=HASH RUN_DATE=YYYY-MM-DD   # doc/timing.rst

A stage is rebuilt
when the content of its inputs changes. `build/` is a working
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
| tb/ | self-checking testbench, twelve runs |
| tests/ | own simulations: divider phase, four-state reset, scan flush |
| constraints/ | func.sdc and shift.sdc |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | CI and sign-off drivers, floorplan, clock, view and target checks, the timing summary generator |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | interface specification, implementation specification, design review, integration notes, timing summary (generated) |
| runs/ | run table, run records, sign-off record and the layout picture |
