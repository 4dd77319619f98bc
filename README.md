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

The picture shows the routed layout of run 03: the eight histogram pages in four
quadrant columns at the north, the two gain macros in the gain row, and the lanes,
serializers and correction pipelines in the south band.

## Targets and results

The table below holds the specification's targets against the measured results,
each with the run that gave it. Figures that rest on the SRAM's typical-only
Liberty view are estimates.

The figures come from the sign-off command's run on the routed database of
run 03, and the clock figures from scripts/clock_report.tcl on that database with
the sign-off run's extracted parasitics. The database was built by the stages of
commit 392ae99 one by one in the working tree, with two differences: the
clock-tree nets were renamed afterwards (names only), and the antenna repair after
detailed routing that route.tcl now holds was not yet in it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_main setup at ss 1.60 V 100 C, 5% OCV | slack >= 0 at 12.5 ns | +1.097 ns | sign-off, run 03 |
| hold at ss and ff, both modes | slack >= 0 | func -0.057 ns at tt on 3 scan-path endpoints, shift -1.078 ns at ss | sign-off, run 03 with the current constraints, open |
| insertion delay, clk_main sinks | <= 3.0 ns | 3.61 ns at ss, 1.35 ns at ff | clock report, run 03, open |
| insertion delay, divided sinks and forwarded pins | <= 3.5 ns | at ss clk_adc 3.91 ns, clk_rd 3.28 ns, lane_clk 3.59 ns, rd_clk 3.60 ns | clock report, run 03, open |
| skew within a domain and on crossings | <= 0.6 ns | at ss 0.74 ns clk_main, 0.89 ns clk_adc, 0.93 ns clk_main to clk_adc; all within 0.31 ns at ff | clock report, run 03, open |
| throughput | 4 events per cycle | 4.0 | bench workload |
| cells | about 37,000, ceiling 74,000 | 46,634 synthesized | run 01 |
| outline | 1.5:1, long side south, 46% | core 3,261.86 x 2,176.00 um, 45.97% | run 03 floorplan |
| signal layers | met1 to met4 | no signal wire on met5 | sign-off, run 03 |
| static drop per rail | <= 3% | 0.05% (estimate, fed over every met5 strap) | sign-off, run 03 |
| power at the workload | none | 131.1 mW (estimate, typical-only SRAM view) | sign-off, run 03 |
| DRC and LVS | clean | 0 markers, LVS matched | sign-off, run 03 |

## Status

The block is not signed off. The last full run of the sign-off command, on the
routed database of run 03, passed 24 checks, among them bench, gate-level
simulation, coverage (98.4% of lines, 98.2% of branches), mutants (26 of 30 and 19
of 20), equivalence, structure, routing, DRC, LVS, power and static drop. It failed antenna, electrical, slack, clocks and record, and crossings,
which was listed after that run and now passes on the same database. Every miss
stands in signoff/pending with its figure and cause, together with the project's
own open items: clock insertion and skew, the ECO stage, and a complete
`make signoff` from a clean checkout, which has not run yet.

The RTL is frozen at commit 20af8dc. Synthesis at rate-counter width 12 gives
366,967 um2 of cells, 417,311 um2 after scan replacement, and 2,845,385 um2 of
macros. At 46% utilization and 1.5:1 that gives a core of 3,261.86 x 2,176.00 um.

The main open work, in order: antenna repair in the route stage (in place, not
rebuilt), buffer trees for test_mode and scan_en, hold repair in shift between the
ring and the main domain, a stronger gate or a shorter drop below the clock spine
to bring clk_main under 3.0 ns, and an ECO stage that keeps the tree balanced.

## Tools

The project needs these tools on the PATH: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Magic and Netgen, with the sky130A kit at
`$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros). Nothing of the kit is copied
into the repository.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/tcspc_backend.toml --only lock,design,bench,mutants,coverage`,
the divider-phase and four-state simulations on the RTL, the flow through
placement, the floorplan and scan check, `signoff run --early` on the placed
database and the scan flush through all 16 chains, and ends with a line
`ci: N passed, M failed`.

The flow runs one stage per database under `build/tcspc_backend/`:

    make synth floorplan pdn place cts route finish   # stages, THREADS=8 by default
    make signoff                                      # full sign-off and own checks, hours

A stage is rebuilt when the content of its inputs changes. `build/` is a working
folder and is never committed.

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
| scripts/ | CI and sign-off drivers, floorplan, clock and target checks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | interface specification, implementation specification, design review |
| runs/ | run table, run records and the layout picture |
