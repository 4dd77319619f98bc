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

The picture shows the routed layout of run 06: the eight histogram pages in four
quadrant columns at the north, the two gain macros in the gain row, and the lanes,
serializers and correction pipelines in the south band.

## Targets and results

The table below holds the specification's targets against the measured results
of run 06, which runs/06_eco_in_chain.rst records. That run is
`SIGNOFF_RECORD=1 make signoff` in a fresh clone of commit 650c161, run once
from an empty build folder to the end without a stop, with the ECO stage in the
chain. The sign-off figures come from that run's sign-off command and the clock
figures from scripts/clock_report.tcl in the same run on the sign-off
parasitics. Figures that rest on the SRAM's typical-only Liberty view are
estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_main setup at ss 1.60 V 100 C, 5% OCV | slack >= 0 at 12.5 ns | +2.712 ns in func | sign-off, run 06 |
| hold at ss, tt and ff, both modes | slack >= 0 | met at every corner in both modes, worst +0.014 ns at ff | sign-off, run 06 |
| shift-mode ports | the tester's 20 ns budgets | met, setup +6.658 ns at ss | sign-off, run 06 |
| slew and load | 1.0 ns, the cells' and SRAM's load limits | 3 pins over at ss (2.30 ns worst), 1 pin over its load limit | sign-off, run 06, open |
| clock-pin slew at typical | <= 150 ps | 172.9 ps on 92 pins | sign-off, run 06, open |
| insertion delay, clk_main sinks | <= 3.0 ns | 3.632 ns at ss | clock report, run 06, open |
| insertion delay, divided sinks and forwarded pins | <= 3.5 ns | at ss clk_adc 3.413 ns, clk_rd 3.333 ns, lane_clk 3.481 ns, rd_clk 3.872 ns | clock report, run 06, rd_clk open |
| skew within a domain and on crossings | <= 0.6 ns | at ss clk_main 0.844 ns, clk_adc 0.315 ns, every crossing within 0.324 ns; the fast corner meets every item | clock report, run 06, clk_main open |
| throughput | 4 events per cycle | 4.0 | bench workload |
| cells | about 37,000, ceiling 74,000 | 46,634 synthesized, 54,001 placed | run 01, run 06 |
| outline | 1.5:1, long side south, 46% | core 3,261.86 x 2,176.00 um, 45.97% at floorplan | run 06 |
| signal layers | met1 to met4 | no signal wire on met5 | check_floorplan and sign-off, run 06 |
| static drop per rail | <= 3% | 0.05% (estimate, fed over every met5 strap) | sign-off, run 06 |
| power at the workload | none | 131.9 mW (estimate, typical-only SRAM view) | sign-off, run 06 |
| DRC, LVS and antennas | clean | 0 markers, LVS matched, no antenna net | sign-off, run 06 |

## Status

The block is not signed off. Run 06's sign-off command ended with
`SIGNOFF FAIL`: 26 checks passed, among them bench, gate-level simulation,
coverage (98.4% of lines, 98.2% of branches), mutants, equivalence, crossings,
routing, antenna, DRC, LVS, power and static drop. Every setup, hold, recovery,
removal and pulse-width item passed in both modes at all three corners, and the
slack check failed only because its pending row, written for run 05's misses,
no longer had a miss under it. Two checks were open with rows in signoff/pending:
electrical (one ECO buffer that legalization moved 270 um from its wire drove
125 fF, 2.30 ns of slew at ss, and one SRAM address pin read 1.002 ns) and clocks
(clock-pin slew at typical 172.9 ps on 92 pins against 150). The run wrote
runs/signoff.csv.

The project's own checks in the same run passed the fast-corner clock reports,
the divider-phase, four-state and scan-flush simulations on the final netlist,
and the floorplan check. The slow-corner clock reports fail on clk_main
insertion and skew and on the rd_clk pin, as the table shows, and the arrival
summary fails with them. These stand as own rows in signoff/pending.

Commit 763a8e7 came after run 06. It makes the ECO repair again after
legalization, buffer SRAM inputs from 0.9 ns, and route the reset nets again
ahead of the retry on DRT-1231; it narrows the clock leaves to 170 um; and it
removes the pending rows for slack, electrical, clocks and the ECO, whose
misses it is meant to mend. It had not been through a full run when this README
was written, so the figures above are run 06's.

The RTL is frozen at commit 20af8dc. Synthesis at rate-counter width 12 gives
366,967 um2 of cells, 417,311 um2 after scan replacement, and 2,845,385 um2 of
macros. At 46% utilization and 1.5:1 that gives a core of 3,261.86 x 2,176.00 um.

The open items, in order of work: the clk_main tree, whose insertion delay and
skew are over the specification's caps at ss (its root runs along the rows come
out partly on met1 after detailed routing, and the trunk has six levels); the
rd_clk pin's insertion delay; and the flow's own extraction of the ECO
database, which gave no wire capacitance to the two ECO-routed nets examined
(net8730 and net5555 of run 06), so that the flow's reports after the ECO
missed the slew that sign-off found on them.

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
    make views                                            # hand-off views
    make signoff                                          # full sign-off and own checks, hours
    SIGNOFF_RECORD=1 make signoff                         # the same, writing runs/signoff.csv

A stage is rebuilt when the content of its inputs changes. `build/` is a working
folder and is never committed. `make signoff` builds the GDS, runs the sign-off
command with every check, then the project's own checks: the clock report in
both modes at both corners, the clock arrival check, the divider-phase,
four-state and scan-flush simulations on the final netlist, and the floorplan
check on the final database.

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
| doc/ | interface specification, implementation specification, design review, integration notes |
| runs/ | run table, run records, sign-off record and the layout picture |
