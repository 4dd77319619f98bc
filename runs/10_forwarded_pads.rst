=====================================================
Run 10: forwarded-clock pads, free taps and ECO rounds
=====================================================

1. What ran
===========

``SIGNOFF_RECORD=1 make signoff`` ran with twelve threads in a fresh clone of
commit 5343828, whose build folder started empty, once from synthesis to the
project's own checks without a stop or a resumption. It started at 13:01 and
reached the GDS at 15:23, with placement taking 20 minutes, the tree 5, routing
71 and the ECO 36. ``make views`` ran on the same build during the sign-off
step, with three threads, and ``make timing_summary`` wrote doc/timing.rst from
the same build after it.

Commit 5343828 changes three things against run 09, one for each of run 09's
failed sign-off items, and nothing in the RTL, the constraints or placement.

1. Two clkbuf_16 delay buffers stand ahead of the lane_clk flip-flop's early
   inverter (``clock_forward_pads`` in flow/settings.tcl).
2. Each free tap stands among its leaves, off the row, as the gate taps do.
3. A later ECO round whose repair leaves as many nets over the slew target as
   the routed result had ends the stage on the previous round's result.

2. Results
==========

The sign-off command ended with ``SIGNOFF FAIL``: 27 checks passed and two
failed, clocks and electrical, on three items. Its lines for them follow.

::

   clocks slew/func/tt_025C_1v80 fail 152.29 ps (at most 150), g_lane[12].u_lane.g_channel[1].rate_count[2]_reg/CLK; 7 of 7992 pins over
   clocks port_skew/shift/ss_100C_1v60/clk_main fail 1.5236 ns (at most 1.5), u_clock_reset.rd_clk_flop_reg/CLK at 1.66, mean 3.183; 1 of 7992 port registers over
   electrical capacitance/func/ss_100C_1v60 fail 1 pins over; worst u_gain_0.u_sram.u_macro/dout1[20] 28.2 fF (at most 27.56)

The same slew and capacitance items failed in shift. All three of run 09's
failed items passed: slack in both modes at every corner (hold at ff +0.013 ns
in func, from lane_phase[10] to a lane's slot register, and +0.051 ns in shift),
the lane_clk flip-flop's port skew, and slew at ss with no pin over 1.0 ns.
Setup at ss was +2.528 ns in func and +6.691 ns in shift. DRC had 0 markers, and
LVS, antennas, routing, static drop (0.05%), power (147.9 mW, an estimate on the
SRAM's typical view), equivalence, crossings, gate-level simulation, coverage
(98.4% of lines, 98.2% of branches) and mutants (27 of 30, 19 of 20) passed. The
run has 55,809 cells at 48.5% utilization.

The project's clock report on sign-off's ss SPEF in the functional mode gave the
lines below. clk_main skew came to the limit itself, and the insertion delay
stands as in run 09.

::

   clk_main, all sinks    clk_main      3519    1.577    3.254     3.000  FAIL
   clk_adc flops          clk_adc       3240    2.551    3.148     3.500  PASS
   clk_rd flops           clk_rd          36    2.658    3.044     3.500  PASS
   lane_clk pin           clk_adc_fwd      1    2.824    3.126     3.500  PASS
   rd_clk pin             clk_rd_fwd       1    2.834    3.143     3.500  PASS
   clk_main flops and macro pins        2713    2.655    3.254    0.600     0.600  PASS
   clk_adc flops                        3240    2.819    3.148    0.329     0.600  PASS

The project's own steps of ``make signoff`` ended with ``signoff checks: 4
passed, 4 failed``: the fast-corner clock reports, the divider-phase, four-state
and scan-flush simulations on the final netlist and the floorplan check passed,
and the slow-corner clock reports (clk_main insertion), the arrival summary and
the sign-off step failed. ``make views`` on the same build passed every view
check.

The table below sets run 10 against run 09.

.. table:: Run 09 and run 10

   ==================================  ==================  ==================
   Item                                Run 09              Run 10
   ==================================  ==================  ==================
   hold at ff, func                    -0.029 ns           +0.013 ns
   port skew in shift at ss            1.841 ns (lane_clk) 1.524 ns (rd_clk)
   pins over 1.0 ns of slew at ss      1 (1.003 ns)        0
   SRAM output load at ss              24.8 fF             28.2 fF
   clock-pin slew at tt                146.7 ps            152.3 ps, 7 pins
   clk_main insertion at ss            3.259 ns            3.254 ns
   clk_main skew at ss                 0.477 ns            0.600 ns
   lane_clk pin at ss                  2.652 ns            3.126 ns
   rd_clk pin at ss                    3.215 ns            3.143 ns
   func setup at ss                    +2.501 ns           +2.528 ns
   ECO time                            about 60 min        36 min
   cells                               55,601              55,809
   ==================================  ==================  ==================


3. Causes and fixes
===================

3.1 The lane_clk flip-flop
--------------------------

In shift the forwarded-clock flip-flops are ordinary scan flip-flops on clk_main,
and the sign-off command judges their lead on the mean register arrival against
a port skew of 1.5 ns. Run 09 clocked the lane_clk flip-flop at 1.32 ns at ss
against a mean of 3.16 ns, and its scan path into the phase register missed hold
at ff by 0.029 ns. Its pin stood at 2.65 ns, 1.33 ns after the flip-flop's clock,
so the flip-flop's clock may lie between 1.66 ns (the port skew) and 2.17 ns (the
pin's cap of 3.5 ns). Two clkbuf_16 delay buffers at about 0.27 ns each put it
near the middle of that window. The rd_clk flip-flop led by 1.28 ns with its pin
at 3.22 ns and gets none. The count is a setting, since the tree estimate of the
mean moved by 0.2 ns between trials of one structure, where the routed figures
of run 09 did not.

The tree script's lines follow. Its estimate for the lane_clk flip-flop before
the buffers, 1.544 ns on global routes, stands 0.22 ns above run 09's routed
figure for the same feed.

::

   cts: lane_clk register clock at 1.544 ns, 2 delay buffers
   cts: rd_clk register clock at 1.803 ns, 0 delay buffers
   cts: lane_clk register clock at 2.097 ns on the tree as built
   cts: rd_clk register clock at 1.803 ns on the tree as built

3.2 Free taps
-------------

Run 09's free taps stood on the row, and clock_tap_330 on the north row drove
four leaves up to 1 mm north of it, 1.003 ns of slew at ss on the far leaf
input. A free tap now stands at the centroid of its leaves, and the spine's drop
reaches it. Four placements of the free taps were built on run 09's placement
and timed on global routes at ss. The table below gives the latest leaf after
each balance round of the tree script. The last row changes the gate copies'
group size as well, and is a trial for the clock-pin slew of section 4.

.. table:: Free-tap trials on run 09's placement, latest leaf at ss (global routes)

   ======================================  ==========  ==========  ===============
   Free taps                               Round 0     Round 1     Worst clock pin
                                           (ns)        (ns)        at tt (ps)
   ======================================  ==========  ==========  ===============
   on the row, span 500 um (run 09)        3.164       3.163       n/a
   among their leaves, span 300 um         3.342       3.234       n/a
   among their leaves, span 500 um         3.049       3.195       159.8
   halfway to their leaves, span 500 um    3.043       3.173       n/a
   among their leaves, gate copies of 6    3.029       3.028       150.3
   ======================================  ==========  ==========  ===============

The smaller span made more taps, more spines and a later east end of the north
row. Taps halfway to their leaves differed from taps among them by less than the
estimate's own spread between builds (up to 0.25 ns), and the flow builds the
simpler rule, the one that the gate taps follow. The worst clock pins at tt are
global-route estimates, which stood 13 ps above the routed figure in run 09.

3.3 ECO rounds
--------------

In run 09 rounds 2 and 3 of the ECO each rerouted 220 nets in about 25 minutes
and mended none of the three nets over the 0.9 ns target. A later round now ends
the stage on the previous round's result when its repair leaves, on estimates,
as many nets over the target as the routed result had. In this run the repair of
round 2 cleared its three nets on estimates, so the round routed, and round 3
found none left. The ECO's lines follow.

::

   eco: round 1 on 6_route, 20 slew, 1 capacitance, hold slack 0.013 ns
   eco: 3 buffers at SRAM pins
   eco: after legalization, 7 slew, 1 capacitance, hold slack 0.277 ns
   eco: 5 drivers sized up to sky130_fd_sc_hd__buf_12
   eco: after repair, 0 slew, 0 capacitance, hold slack 0.277 ns, 591 nets to route
   eco: round 2 on the routed result, net5288 over the 0.900 ns slew target, 0.947 ns at _40941_/A
   eco: round 2 on the routed result, net5581 over the 0.900 ns slew target, 0.925 ns at output474/A
   eco: round 2 on the routed result, net6397 over the 0.900 ns slew target, 0.911 ns at ANTENNA_363/DIODE
   eco: 1 drivers sized up to sky130_fd_sc_hd__buf_12
   eco: after repair, 0 slew, 0 capacitance, hold slack 0.313 ns, 223 nets to route
   eco: round 3 on the routed result, 0 nets over the 0.900 ns slew target
   eco: round 3, no net over the slew target

The rule that ends a round which mends nothing was therefore not exercised in
this run.

The clock trim of the first round read the routed tree as below.

::

   clock_trim: 214 branches, latest 3.254 ns, earliest 2.669 ns, 170 padded with 170 buffers

3.4 Routed tree before the ECO
------------------------------

scripts/clock_report.tcl on the routed database before the ECO (6_route and its
ss SPEF, in a session of its own while the ECO ran) gave the lines below. The
latest clk_main sink was a bank register of group 0, and both forwarded pins
stood within 3.5 ns.

::

   clk_main, all sinks    clk_main      3519    1.579    3.254     3.000  FAIL
   clk_adc flops          clk_adc       3240    2.384    2.992     3.500  PASS
   clk_rd flops           clk_rd          36    2.522    2.876     3.500  PASS
   lane_clk pin           clk_adc_fwd      1    2.823    3.125     3.500  PASS
   rd_clk pin             clk_rd_fwd       1    2.836    3.145     3.500  PASS
   clk_main flops and macro pins        2713    2.558    3.254    0.696     0.600  FAIL

The flow's own timing of the routed database at ff read one hold miss in func,
-0.033 ns from scan_in[15] to g_group[0].u_bank.copy_1_count[1]_reg, which the
ECO's result no longer shows (+0.051 ns at ff in func and shift).

4. What failed or was not checked
=================================

The rd_clk flip-flop, which the fix left without delay buffers, came to 1.66 ns
at ss against a mean of 3.183 ns in shift, 0.024 ns over the port skew limit. Its
lead in run 09 was read from the pin's arrival less the lane_clk pin's 1.33 ns
from clock to pin, and that estimate was 0.2 ns short. The lane_clk flip-flop
passed. A probe on the final database read it at 1.901 ns with the late derate,
against 1.743 ns for the rd_clk flip-flop.

The clock-pin slew at tt failed on the seven sinks of one lane gate copy,
g_lane[12].u_lane.u_clock_gate.u_cell_copy_11 (sdlclkp_4, 7 sinks over
48 x 76 um). A probe on the final database with the sign-off tt SPEF found four
copy nets over 140 ps, all lane copies. The free-tap change does not touch the
gate copies, and run 09's worst was 146.7 ps on another lane copy, so the margin
of the copies of eight sinks is small.

The capacitance failure is an SRAM output that the ECO's SRAM step took from its
own extraction at under the limit, and that sign-off's extraction read at
28.2 fF.

The new rule that ends an ECO round which mends nothing was not exercised in
this run (section 3.3). The clk_main insertion delay stands at 3.254 ns against
3.0, with the latest sink a bank register of group 0.

The cause of each failure is fixed by commit 05e7ec3 in the ECO stage alone, and
run 11 takes run 10's routed database through it.
