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

The picture shows the routed layout of run 23: the eight histogram pages in four
quadrant columns at the north, the two gain macros in the gain row, and the lanes,
serializers and correction pipelines in the south band. runs/spares.png marks the
82 spare clusters of release 1.4's flow on run 20's layout, drawn by
scripts/layout_picture.py from the clusters that scripts/spare_places.tcl lists.

## State

The working repository holds release 1.4's flow with the mends of three reset
defects at the ring, main-domain and lane boundaries (design review, section 6).
A RATE read met by a main reset now answers NOT_READY, no reset changes a gain
macro's write port or a ring word that another domain samples between clock
edges, and a lane takes its CHANNEL settings only while its node's synchronized
busy flag is low (implementation specification, sections 6 and 7). The interface
specification also states thirteen behaviours that it left open, stated twice or
stated wrongly before.

Run 23 built commit 3362286 with the full flow in a fresh clone, with twelve
threads from an empty build folder, and its `make signoff` on that build ended
with `SIGNOFF PASS tcspc_backend: 29 passed`, while the project's own checks, run beside it on the same build, all passed (runs/23_antenna_layout.rst). Its flow reads the cells' LEF
from a run-time copy in which the diode cell's pin has no gate area, since the
kit's LEF gives it one equal to its diffusion and OpenROAD's antenna repair and
check then count each diode as gate area too. The own antenna check
(scripts/check_antennas_gds.py) measures the ratios on the GDS with the metal
and gates inside the cells and macros, and found no shape over the technology
LEF's limit on run 23's GDS. On a rebuild of commit f71a44a, whose layout has run
21's figures, it found 49 shapes over the limit, among them the register inputs
on met4 at ratios near 10,000 against 5,582 and 5,938 (runs/22_antennas.rst).
Commits after 3362286 change the documents and run records only. Run 23 is the
latest layout that is signed off, and the targets table below is its. It is not
a release. `signoff run --release`, `make views` and `make timing_summary` were
not run on it, so doc/timing.rst and the hand-off views still come from release
1.3.

Run 21 (built from commit e16262c, signed off at 9e9cf12) was the previous
signed-off layout. The GDS of its commit's rebuild breaks the antenna rules,
so run 23 supersedes it.

The flow of release 1.4 builds a new base from the RTL, with four metal revision
tie cells behind IDENTITY bits 3:0 (still 0x7C50), spare clusters placed before
the clock trees in a number that follows from the placed registers (83 in runs
21 and 23, 76 covering the registers and 7 extra), the outline fixed at release 1.3's
core, the ring balance and hold repair at ss and ff in both modes in the flow's
own repair stage, and the routers' gcell lines moved off the site edges
(implementation specification, sections 8 and 12). The metal-only ECO of release
1.5 (change CR-3) is not on this branch.

Release 1.3, the latest release, is commit 5e0bdc1, release 1.2 plus one
functional ECO: STATUS bit 3, DRAIN_BUSY (interface specification, sections 6.1
and 8.2, and change CR-1 of the design review). `git checkout 5e0bdc1` and
`THREADS=12 make signoff` in a clone rebuild it whole, base and ECO. Its ECO
scripts and base digests are also kept under eco/release_1_3/, outside the build
and CI, and they run from flow/ at that commit. Run 17 built it in a fresh clone
and ended with `SIGNOFF PASS` on 30 checks, `signoff checks: 8 passed, 0 failed`
and `SIGNOFF PASS tcspc_backend: 31 passed` with `--release`
(runs/17_release_1_3.rst).

Release 1.2 is commit ff99d2d, built by run 15, with `SIGNOFF PASS` on all 29 of
its checks, also with `--release` (runs/15_release_1_2.rst). `git checkout
ff99d2d` and `THREADS=12 make signoff` build it whole. Release 1.1 is commit
2cd10cf (run 12), which misses the clk_main insertion cap in its own checks, and
release 1.0 is commit d777df3 (run 09), whose sign-off failed.

## Targets and results

The table below holds the specification's targets against release 1.3 (run 17,
commit 5e0bdc1) and run 23 (commit 3362286). The sign-off figures come from the
sign-off command, the clock figures from scripts/clock_report.tcl on the same
build and the sign-off parasitics. Figures that rest on the SRAM's typical-only
Liberty view are estimates. The result column judges run 23.

| Target | Specification | Run 17 (release 1.3) | Run 23 | Result |
|---|---|---|---|---|
| setup at ss 1.60 V 100 C, 5% OCV | slack >= 0 | +2.595 ns func, +6.698 ns shift | +1.530 ns func, +6.798 ns shift | met |
| hold at ss, tt and ff, both modes | slack >= 0 | +0.103 ns at ff in func, +0.101 ns in shift | +0.100 ns at ff in func, +0.098 ns in shift | met |
| port skew | 1.5 ns in shift, 0.5 ns for clk_main in func | 1.172 ns in shift, 0.197 ns for clk_main in func | 1.032 ns in shift, 0.139 ns for clk_main in func | met |
| slew and load | 1.0 ns and the cells' and SRAM's load limits | 0.873 ns, SRAM outputs within 24.7 fF of 27.56 | 0.884 ns, SRAM outputs within 23.32 fF of 27.56 | met |
| clock-pin slew at typical | <= 150 ps | 133.8 ps | 131.9 ps | met |
| insertion delay, clk_main sinks | <= 3.0 ns | 2.919 ns at ss | 2.941 ns at ss | met |
| insertion delay, divided sinks and forwarded pins | <= 3.5 ns | clk_adc 2.797, clk_rd 2.780, lane_clk 3.226, rd_clk 3.314 ns | clk_adc 2.819, clk_rd 2.744, lane_clk 3.250, rd_clk 3.178 ns | met |
| skew within a domain and on crossings | <= 0.6 ns | clk_main 0.488, clk_adc 0.381, clk_rd 0.109, clk_cfg 0.444 ns, crossings 0.295 ns | clk_main 0.481, clk_adc 0.364, clk_rd 0.059, clk_cfg 0.439 ns, crossings 0.266 ns | met |
| throughput | 4 events per cycle | 4.0 | 4.0 | met |
| cells | about 37,000, ceiling 74,000 | 46,688 synthesized, 55,535 placed | 47,496 synthesized, 61,318 placed | met |
| outline | 1.5:1, long side south, 46% | core 3,261.86 x 2,176.00 um, die 7,213,268 um2 | unchanged, 47.69% of cells and macros | met |
| signal layers | met1 to met4 | no signal wire on met5 | no signal wire on met5 | met |
| static drop per rail | <= 3% | 0.055% (estimate, fed over every met5 strap) | 0.052% (estimate) | met |
| power at the workload | none | 141.7 mW (estimate, typical-only SRAM view) | 141.8 mW (estimate) | |
| DRC, LVS and antennas | clean | 0 markers, LVS matched, no antenna net by check_antennas | 0 markers, LVS matched, no antenna net by check_antennas, no shape over the limit on the GDS | met |

## Status

Run 23's sign-off command passed every check that applies, among them lock,
bench (twelve runs), gate-level simulation, coverage, mutants, equivalence, RTL
equivalence, crossings, slack, clocks, electrical, routing, antenna, DRC, LVS,
power and static drop. The own checks ran on the same build beside the
sign-off command, each with the command that `make signoff` gives it, and all
passed: the clock reports in both modes at both corners, the clock arrival
check, the divider-phase, four-state, reset crossing and scan-flush simulations,
the floorplan check, the reset path check and the GDS antenna check. `make
signoff`'s own run of the same checks had not ended when these figures were
written (runs/23_antenna_layout.rst, section 4).

The open items follow in order of work.

1. Run 23 is not a release. `signoff run --release`, `make views` and
   `make timing_summary` were not run on it. Release 1.4's own record, its
   trace of clock figures and release 1.5's metal-only ECO are not done.
2. Run 23's clk_main insertion delay (2.941 ns against 3.0) and lane_clk pin
   (3.250 ns against 3.5) are closer to their caps than release 1.3's (2.919
   and 3.226 ns) and are not traced. Its setup at ss in func is +1.530 ns
   against release 1.3's +2.595. The worst path passes a 1.18 ns hold buffer
   placed for the ff corner, which was read from the path report and not mended.
3. Release 1.3's rd_clk pin and clk_main to clk_adc crossing skew are 1 ps
   worse than release 1.2's and stand in signoff/pending as eco_rd_clk_pin and
   eco_crossing_skew (run 18).
4. The timing views relate the lane and readout ports to clk_main, since the model
   writer keeps no arc on a clock generated inside the block. It stands in
   signoff/pending as timing_views. scripts/check_timing_views.tcl links the
   netlist without reading the LEF files, which this OpenROAD stops on
   (ORD-2010) in another script, and it was not run in this work.
5. Four mutants of the reset logic survive the bench, since in zero-delay
   simulation they change nothing at the ports, and no port-level test checks
   that a lane counts by the old or the new CHANNEL settings and never a mix
   (implementation specification, section 11). The reset crossing simulation
   runs on the RTL only. The drain_status run cannot tell a drain status
   register one clk_main cycle late, which the specification's window allows.
   Spare flops join no scan chain, so a bit that a metal change builds from one
   is not scan tested (implementation specification, section 12.2).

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
the divider-phase, four-state and reset crossing simulations on the RTL, the GDS
antenna check on its small cases (tests/antenna_gds), the flow through placement, the floorplan and scan check, the reset path check on the
synthesized netlist, `signoff run --early` on the placed
database and the scan flush through all 16 chains, and ends with a line
`ci: N passed, M failed`.

The flow runs one stage per database under `build/tcspc_backend/`:

    make synth floorplan pdn place spares cts route eco repair finish   # the stages of the layout, THREADS=8 by default
    make signoff                                          # full sign-off and own checks, hours
    make check_antennas_gds                               # antenna ratios measured on the final GDS
    SIGNOFF_RECORD=1 make signoff                         # the same, writing runs/signoff.csv
    make views                                            # hand-off views and their checks
    make release                                          # make signoff, then make views
    make timing_summary RUN=NN RUN_COMMIT=HASH RUN_DATE=YYYY-MM-DD   # doc/timing.rst

A stage is rebuilt
when the content of its inputs changes. `build/` is a working
folder and is never committed. `make signoff` builds the GDS, runs the sign-off
command with every check, then the project's own checks: the clock report in
both modes at both corners, the clock arrival check, the divider-phase,
four-state and scan-flush simulations on the final netlist, the reset crossing
simulation on the RTL, the floorplan check on the final database, the reset
path check on the final netlist and the antenna check on the final GDS. `make timing_summary` times the built layout again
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
| tests/ | own simulations: divider phase, four-state reset, reset crossings, scan flush, and the GDS antenna check's cases |
| constraints/ | func.sdc and shift.sdc |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | CI and sign-off drivers, floorplan, clock, reset path, GDS antenna, view and target checks, the timing summary generator |
| eco/ | release 1.3's ECO scripts and base digests, kept outside the build and CI, which run from flow/ at commit 5e0bdc1 |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | interface specification, implementation specification, design review, integration notes, timing summary (generated) |
| runs/ | run table, run records, sign-off record and the layout picture |
