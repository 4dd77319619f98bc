=====================================================
Run 11: clock repair in the ECO, on run 10's routing
=====================================================

1. What ran
===========

Run 11 is not a run from an empty build folder. Commit 05e7ec3 changes only
flow/eco.tcl and flow/clock_trim.tcl against run 10's commit 5343828, which are
inputs of the ECO stage alone. Run 10's build folder was copied without its ECO
and final results into a new folder, under a fresh clone of 05e7ec3, and
``SIGNOFF_RECORD=1 make signoff`` with twelve threads found every stage up to
routing current by the content of its inputs and ran the ECO, the GDS, the
sign-off command and the project's own checks. Synthesis, floorplan, power grid,
placement, the tree and routing are therefore run 10's, as a fresh clone of
05e7ec3 would build them at twelve threads. ``make views`` ran on the same build
during the sign-off step with three threads.

The run started at 16:10 and reached the GDS at 16:51, the ECO taking about 40
minutes, and the sign-off command ended at 17:54.

2. Results
==========

The sign-off command ended with ``SIGNOFF PASS``: 29 checks passed and none
failed, with frozen, rebuilt, levels, faults and record not applicable.

::

   SIGNOFF PASS tcspc_backend: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures for the items that run 10 failed, and for the narrowest margins,
follow.

::

   clocks slew/func/tt_025C_1v80 pass 132.96 ps (at most 150), u_ring_bridge.result_data[4]_reg/CLK; 0 of 7992 pins over
   clocks port_skew/shift/ss_100C_1v60/clk_main pass 1.3726 ns (at most 1.5), u_clock_reset.lane_clk_flop_reg/CLK at 1.811, mean 3.183; 0 of 7992 port registers over
   electrical capacitance/func/ss_100C_1v60 pass 0 pins over; worst g_group[3].u_bank.u_page_a.u_macro/dout1[4] 22.91 fF (at most 27.56)
   electrical slew/func/ss_100C_1v60 pass 0 pins over; worst g_group[0].u_bank.u_page_b.u_macro/addr0[2] 0.8273 ns (at most 1)
   slack hold/func/ff_n40C_1v95 pass 0.014052 ns (at least 0), lane_phase[10] to g_lane[5].u_lane.slot_phase[0]_reg/D
   slack hold/shift/ff_n40C_1v95 pass 0.051173 ns (at least 0), g_group[0].u_bank.copy_2_count[27]_reg/Q to g_group[0].u_bank.write_count[28]_reg/SCD

Setup at ss was +2.521 ns in func and +6.691 ns in shift. DRC had 0 markers, and
LVS, antennas, routing, static drop (0.05%), power (148.0 mW, an estimate on the
SRAM's typical view), equivalence and structure with the added gate copies,
crossings, gate-level simulation, coverage (98.4% of lines, 98.2% of branches)
and mutants (27 of 30, 19 of 20) passed. The run has 55,848 cells at 48.5%
utilization.

The project's clock report on sign-off's ss SPEF in the functional mode gave the
lines below. Every item passes but the clk_main insertion delay.

::

   clk_main, all sinks    clk_main      3531    1.720    3.254     3.000  FAIL
   clk_adc flops          clk_adc       3240    2.555    3.146     3.500  PASS
   clk_rd flops           clk_rd          36    2.681    3.050     3.500  PASS
   lane_clk pin           clk_adc_fwd      1    2.824    3.126     3.500  PASS
   rd_clk pin             clk_rd_fwd       1    3.100    3.438     3.500  PASS
   clk_main flops and macro pins        2713    2.712    3.254    0.542     0.600  PASS
   clk_adc flops                        3240    2.824    3.146    0.322     0.600  PASS
   clk_rd flops                           36    2.963    3.050    0.087     0.600  PASS

The project's own steps of ``make signoff`` ended with ``signoff checks: 5
passed, 3 failed``. The sign-off step, the fast-corner clock reports in both
modes, the divider-phase, four-state and scan-flush simulations on the final
netlist and the floorplan check passed. The slow-corner clock reports failed in
both modes on the clk_main insertion delay alone, and the arrival summary with
them.

``make views`` on the same build first failed its own check: the slow and fast
model comparisons, which run side by side, read one shared constraint copy half
written (``Error 341: func_undriven.sdc line 5292, incomplete command at end of
file``). Commit 612ac8d gives each corner its own copy, and ``make views`` at that
commit on the same build passed every view check, each model within 0.0704 ns of
the netlist and SPEF on outputs and equal on checks, with the altered model seen
to fail.

The table below sets run 11 against run 10 and release 1.0.

.. table:: Run 09, run 10 and run 11

   ==================================  ==============  ==============  ==============
   Item                                Run 09          Run 10          Run 11
   ==================================  ==============  ==============  ==============
   sign-off verdict                    FAIL, 3 checks  FAIL, 2 checks  PASS
   hold at ff, func                    -0.029 ns       +0.013 ns       +0.014 ns
   port skew in shift at ss            1.841 ns        1.524 ns        1.373 ns
   worst slew at ss                    1.003 ns        0.827 ns        0.827 ns
   SRAM output load at ss              24.8 fF         28.2 fF         22.9 fF
   clock-pin slew at tt                146.7 ps        152.3 ps        133.0 ps
   clk_main insertion at ss            3.259 ns        3.254 ns        3.254 ns
   clk_main skew at ss                 0.477 ns        0.600 ns        0.542 ns
   lane_clk pin at ss                  2.652 ns        3.126 ns        3.126 ns
   rd_clk pin at ss                    3.215 ns        3.143 ns        3.438 ns
   func setup at ss                    +2.501 ns       +2.528 ns       +2.521 ns
   cells                               55,601          55,809          55,848
   ==================================  ==============  ==============  ==============

3. Causes and fixes
===================

Each of run 10's three failed items is fixed where the routed tree can be read,
in the ECO's first round on the routed parasitics at ss.

3.1 The rd_clk flip-flop's lead
-------------------------------

The ECO's clock step now reads each forwarded-clock flip-flop's lead over the
mean register clock arrival on the routed parasitics, before any pad of the
round and with the late derate, and adds one clkbuf_16 delay buffer ahead of its
early inverter for each 0.27 ns of lead over 1.30 ns, rounded up. The branch
pads of the same round raise the mean by about 0.13 ns, and sign-off reads the
arrivals without the derate, so a lead at 1.30 ns here reads about 1.36 ns at
sign-off against the limit of 1.5. The step's lines follow.

::

   clock_trim: u_clock_reset.lane_clk_flop_reg/CLK at 1.901 ns, 1.296 ns ahead of the mean of 7992 registers, 0 delay buffers
   clock_trim: u_clock_reset.rd_clk_flop_reg/CLK at 1.745 ns, 1.452 ns ahead of the mean of 7992 registers, 1 delay buffers

3.2 Gate copies
---------------

A clock-gate copy drives its sinks directly. On run 10's final database, with
sign-off's parasitics, the tt slew at these sinks read 0.59 of the ss slew, and
the seven pins over 150 ps at tt all hung on one lane copy at 0.257 ns at ss. The
ECO now gives every copy whose sinks pass 0.225 ns at ss (about 133 ps at tt) a
second copy for the half of its sinks farther from it. The new copy takes the
same clock, enable and test enable and keeps the copy name pattern that the
constraints' clk_adc and clk_rd definitions match. Twelve copies were split, ten
of them lane copies, one of the readout gate and one of a correction pipeline.

::

   clock_trim: g_lane\[12\].u_lane.u_clock_gate.u_cell_copy_11 at 0.255 ns of slew, 3 of 7 sinks moved to g_lane\[12\].u_lane.u_clock_gate.u_cell_copy_25
   clock_trim: 12 gate copies added

3.3 SRAM output load
--------------------

The ECO buffered an SRAM output only when its own extraction read it over the
27.56 fF limit, and sign-off's extraction of run 10 read 28.2 fF on dout1[20] of
a gain macro that the step had left. Outputs are now taken from 0.9 of the limit,
as the SRAM inputs are on slew. The first round buffered six SRAM pins, against
three in run 10.

3.4 ECO lines
-------------

The ECO's lines follow. Round 2 found two nets over the 0.9 ns target, and
repaired and routed them, and round 3 found none.

::

   eco: round 1 on 6_route, 20 slew, 1 capacitance, hold slack 0.013 ns
   eco: 6 buffers at SRAM pins
   eco: after legalization, 7 slew, 1 capacitance, hold slack 0.318 ns
   eco: 5 drivers sized up to sky130_fd_sc_hd__buf_12
   eco: after repair, 0 slew, 0 capacitance, hold slack 0.318 ns, 654 nets to route
   eco: round 2 on the routed result, 2 nets over the 0.900 ns slew target
   eco: after repair, 0 slew, 0 capacitance, hold slack 0.315 ns, 221 nets to route
   eco: round 3 on the routed result, 0 nets over the 0.900 ns slew target
   eco: round 3, no net over the slew target

4. What failed or was not checked
=================================

Run 11 did not start from an empty build folder. Its result stands for a fresh
clone of 05e7ec3 only because the flow redoes a stage when the content of its
inputs changes and the stages up to routing repeat exactly at a fixed thread
count. A fresh run of one commit to SIGNOFF PASS has not been made.

The clk_main insertion delay misses the specification's cap of 3.0 ns by
0.254 ns, at a bank register of group 0, after the three structures of run 08.
It stands in signoff/pending. Its figure did not move in runs 10 and 11, since
the ECO never pads the latest branch.

Three margins are small. Hold at ff in func is +0.014 ns on a lane input, the
rd_clk pin stands at 3.438 ns against 3.5, and clk_main skew is 0.542 ns against
0.6. The rd_clk pin took the whole 0.27 ns of its delay buffer, and a
smaller delay cell was not tried.

The ECO's rule that ends a round which mends nothing was again not exercised
(round 2 found two nets and mended both).
