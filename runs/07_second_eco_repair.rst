=====================================================
Run 07: second ECO repair, SRAM inputs, reset routes
=====================================================

1. What ran
===========

``SIGNOFF_RECORD=1 make signoff`` ran with eight threads in a fresh clone of
commit 4c9e24b, whose build folder started empty. It ran once, from synthesis
to the project's own checks, without a stop or a resumption. The flow is that
of commit 763a8e7; commit 4c9e24b changes only the hand-off timing views,
which ``make signoff`` does not build. An earlier clone of commit 763a8e7
reached the sign-off command with the same stage figures, and was ended by a
restart of the machine before its verdict. It has no row of its own.

2. Causes and fixes
===================

2.1 Legalization after the ECO's repair
---------------------------------------

In run 06 the ECO's repair put a clkbuf_1 on a long run to a port buffer, and
legalization then moved it 270 um down a channel between two page B macros,
where it drove 125 fF and gave 2.30 ns of slew at ss. The ECO now estimates
parasitics again after the first legalization, reads the extracted SPEF again,
repairs a second time and legalizes again. The ECO's own lines in this run
follow.

::

   eco: before, 46 slew, 2 capacitance, hold slack 0.070 ns
   eco: 4 buffers at SRAM pins
   eco: after legalization, 7 slew, 2 capacitance, hold slack 0.220 ns
   eco: 217 reset nets
   eco: after repair, 1 slew, 0 capacitance, hold slack 0.220 ns, 268 nets to route

2.2 SRAM inputs
---------------

The sign-off limit on an SRAM input pin is 1.0 ns, and run 06 read 1.002 ns at
an address pin. The ECO now puts a buf_4 beside every SRAM pin that is over its
capacitance limit or over 0.9 times its slew limit, with the slew limit
tightened for the search only. Four pins got one. The worst SRAM input in
sign-off is now an address pin at 0.873 ns at ss.

2.3 Reset nets and DRT-1231
---------------------------

In runs 05 and 06 the ECO's detailed route stopped on reset pins of scan flops
that the ECO had not touched (DRT-1231), and run 06 needed three sessions. The
ECO now removes the wires of every net on a RESET_B pin before routing, 217
nets in this run, and the first session routed clean, with no stop: 2,066
violations after the first iteration and none after the fourth. The antenna
round after it read 3 nets, whose diodes were routed clean in four more
iterations, and the next round read none.

2.4 Clock leaves
----------------

Leaves of 24 sinks over up to 250 um gave 172.9 ps of clock-pin slew at
typical on 92 pins in run 06, against 150 ps. Leaves now span at most 170 um.
The tree placed 938 buffers where run 06's placed 802, and the clock-pin slew
fell to 151.9 ps on 24 of 7,992 pins.

3. Stages
=========

The tree's balance read the latest leaf at 3.717 ns and the earliest at
2.528 ns before padding, and 3.731 and 3.479 ns after 137 delay buffers. Hold
repair added 197 buffers in func at ff, none at tt, 250 in shift at ss and 230
in shift at ff. The repair on global routes resized 1,806 cells and inserted
937 buffers. Global routing had no overflow, with met1 at 17.8%, met2 at 17.1%,
met3 at 11.7% and met4 at 6.7%. Detailed routing ended with no violation, and
the antenna rounds after it read 75, 3 and 1 nets. Finish took the ECO's
database: 54,067 cells without taps and fill, no detailed-route violation and
no antenna violation.

4. Sign-off
===========

The sign-off command ended as below.

::

   FAIL  electrical   17 of 19 items passed, 554 s
   PASS  slack        45 of 45 items passed, 560 s
   FAIL  clocks       17 of 19 items passed, 954 s
   PASS  drc          3 of 3 items passed, 3323 s
   SIGNOFF FAIL tcspc_backend (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every setup, hold, recovery, removal, pulse-width and period item passed in
both modes at all three corners. The two failed checks had no pending row,
since commit 763a8e7 had removed the rows that they failed on in run 06. The
rows were written after the run, and ``signoff run --only electrical,clocks`` on
the same build then read both checks as OPEN.

The table below sets run 07 beside run 06. The first eleven rows are the
sign-off command's figures, and the last five the project's clock report at ss
on sign-off's parasitics.

.. table:: Figures of runs 06 and 07

   ==================================  ==========  ==========
   Figure                              Run 06      Run 07
   ==================================  ==========  ==========
   setup slack, func at ss             +2.712 ns   +2.477 ns
   hold slack, worst mode and corner   +0.014 ns   +0.013 ns
   output setup slack, shift at ss     +6.658 ns   +6.658 ns
   slew over the limit at ss           3 pins      14 pins
   worst slew at ss                    2.30 ns     1.018 ns
   capacitance over the limit, ss      1 pin       0 pins
   clock-pin slew at tt                172.9 ps    151.9 ps
   clock pins over 150 ps at tt        92          24
   port skew in shift                  1.334 ns    1.341 ns
   power                               131.9 mW    133.4 mW
   placed cells                        54,001      54,067
   clk_main insertion at ss            3.632 ns    3.736 ns
   clk_main skew at ss                 0.844 ns    0.894 ns
   clk_rd flops insertion at ss        3.333 ns    3.554 ns
   lane_clk pin insertion at ss        3.481 ns    3.517 ns
   rd_clk pin insertion at ss          3.872 ns    3.895 ns
   ==================================  ==========  ==========

The fourteen slew misses are on two nets. Twelve pins lie on the net from the
placement buffer place5564 to the port buffer of cfg_out_data[14]: the port
buffer's input and eleven antenna diodes that the route stage put on it, all at
1.018 ns. The ECO left one slew violation over its 0.9 ns target, and this net
is the one over the limit after its routing; which net the ECO's remaining
violation was is not in its log. The other pin is the port buffer of
rd_data[20] at 1.005 ns. The clock-pin slew misses are 24 pins at up to
151.9 ps, the worst g_lane[1].u_lane.slot_phase[0]_reg/CLK.

5. The project's own checks
===========================

The clock report at ss read the lines below in func.

::

   clk_main, all sinks    clk_main      2741    1.452    3.736     3.000  FAIL
   clk_adc flops          clk_adc       3240    2.707    3.424     3.500  PASS
   clk_rd flops           clk_rd          36    3.200    3.554     3.500  FAIL
   lane_clk pin           clk_adc_fwd      1    3.181    3.517     3.500  FAIL
   rd_clk pin             clk_rd_fwd       1    3.513    3.895     3.500  FAIL
   clk_main flops and macro pins        2713    2.842    3.736    0.894     0.600  FAIL
   clk_main to clk_adc      5144    0.370     0.600  PASS
   clk_main to clk_rd        530   -0.345     0.600  PASS

The fast corner passes every clock item. Every slow insertion figure came out
0.01 to 0.22 ns later than in run 06, and the clk_rd flops and the lane_clk pin
went over 3.5 ns. Whether the narrower leaves or the ECO's changes added the
delay was not traced. The divider-phase, four-state and scan-flush simulations
on the final netlist and the floorplan check passed.

6. The clock tree's latency
===========================

The latest clk_main register clock pin after the tree, timed at ss on global
routes as the tree's balance times it, is
g_group[2].u_pipeline.gain_code[1]_reg at 3.775 ns. Its clock path reads as
below.

::

   Fanout      Cap     Slew    Delay     Time   Description
        4    0.038    0.178    0.139    0.139 ^ clk_main (in)
        1    0.246    0.383    0.533    0.672 ^ clock_root_788/X (sky130_fd_sc_hd__clkbuf_16)
        2    0.306    0.472    0.714    1.386 ^ clock_relay_789/X (sky130_fd_sc_hd__clkbuf_16)
        7    0.100    0.179    0.548    1.934 ^ clock_spine_786/X (sky130_fd_sc_hd__clkbuf_16)
        1    0.013    0.058    0.278    2.211 ^ clock_delay_806/X (sky130_fd_sc_hd__clkbuf_16)
        1    0.008    0.052    0.210    2.421 ^ clock_delay_805/X (sky130_fd_sc_hd__clkbuf_16)
        4    0.037    0.200    0.425    2.846 ^ g_group[2].u_pipeline.u_clock_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        4    0.165    0.270    0.461    3.307 ^ clock_tap_303/X (sky130_fd_sc_hd__clkbuf_16)
       24    0.119    0.204    0.460    3.768 ^ clock_leaf_291/X (sky130_fd_sc_hd__clkbuf_16)

Each clkbuf_16 level costs 0.42 to 0.71 ns at ss, because each drives 0.10 to
0.31 pF, most of it wire. The path has six buffer levels and the gate. The
latency budget that the specification's section 10 held at the time counted a
root, a spine, the gate and a leaf, with no relay, tap or delay level, and took
0.42 ns/mm for the spine, where this trunk reaches the east spines at about
0.75 ns/mm. Before padding, the latest branches were those of the
pipeline and bank clock gates of groups 2 and 3 and the free branch at the
east end of the spine row. Their taps stand on the clock row and drive leaves
up to 1.0 mm from it, toward the north row of histogram pages.

Two trials on this run's placed database, with the tree's script alone and
three threads each, tested the trunk and the tap spans. They read the lines
below, against run 07's 3.717 and 3.731 ns.

::

   one root at the pin for each spine, no relay and no west delay buffer
   cts: balance round 0, latest leaf 3.685 ns, earliest 2.420 ns, 175 delay buffers
   cts: balance round 1, latest leaf 3.692 ns, earliest 3.474 ns, 0 delay buffers
   cts: 977 clock buffers

   the same, with taps over 350 um and free taps over 500 um
   cts: balance round 0, latest leaf 3.751 ns, earliest 2.220 ns, 213 delay buffers
   cts: balance round 1, latest leaf 3.843 ns, earliest 3.498 ns, 37 delay buffers
   cts: 1083 clock buffers

Removing the relay level gained 0.04 ns, since the root then drives the whole
wire to its spine. Narrower taps made the gates drive more taps and lost
0.15 ns. Neither change was kept. The cap calls for fewer levels on the
longest paths: gates that stand beside their sinks and drive leaves without
taps, or a third clock row north of the page B row so that no drop is longer
than about 500 um.

7. Flow and sign-off timing compared
====================================

The flow's own extraction of the ECO's database (extract.tcl, slow rules, a
session of its own) gave the same total capacitance as the sign-off command's
ss SPEF on all 51,219 nets, within 0.01 fF. The zero wire capacitance that run
06's flow extraction gave two ECO-routed nets was not seen again. Resistance
and coupling were not compared.

The flow's stage timing after the route and the ECO reads hold misses in func
that sign-off does not find: -0.205 ns at ff on
u_clock_reset.phase[1]_reg/SCD from the lane_clk flop, and -0.091 ns on
lane_phase[0] into lane 0. A session that reads the same database, liberty and
constraints in the same order, but takes sign-off's ff SPEF with read_spef in
place of extracting in the session, found no hold miss (worst +0.013 ns, equal
to sign-off's). The difference therefore lies in the
parasitics that extraction leaves in the session, against those that the same
extraction gives through a SPEF file. The stage timing script still extracts
in the session. The ECO reads a SPEF and so sees sign-off's figures.

8. Trial 07a: sizing up the drivers left over the target
========================================================

A trial on a copy of run 07's build ran the ECO again with one more step after
its second repair: every buffer up to buf_8 that drives a net still over the
ECO's 0.9 ns target is swapped for a buf_12. It then ran ``make gds`` and
``signoff run --only electrical,clocks,slack,routing,antenna`` on the result.
The ECO's lines read as below.

::

   eco: after legalization, 7 slew, 2 capacitance, hold slack 0.220 ns
   eco: 5 drivers sized up to sky130_fd_sc_hd__buf_12
   eco: 217 reset nets
   eco: after repair, 0 slew, 0 capacitance, hold slack 0.220 ns, 278 nets to route

The ECO routed clean in one session, with antenna rounds of 3, 1 and 0 nets.
Sign-off passed slack (func setup +2.478 ns at ss, worst hold +0.013 ns at ff),
routing and antenna, and read the clock-pin slew as in run 07. The port buffer
of rd_data[20] came under the limit, but the net to cfg_out_data[14] stayed at
1.018 ns on 13 pins. Its driver place5564 was not sized up, since the ECO reads
the route stage's parasitics, in which that net carries 190 fF. After the ECO's
routing it carries 221 fF in sign-off's extraction, so that the ECO's rerouting
added the last 0.1 ns. The step was not kept. The ECO needs either a margin
that covers its own rerouting or a check on the routed result.

9. Unchecked and open
======================

The sign-off command failed electrical and clocks on the misses in section 4,
and the clock report failed clk_main insertion and skew, the clk_rd flops and
both forwarded-clock pins at ss. All are in signoff/pending after this run.
The ECO's log does not name the slew violation that its repair left.

The hand-off views were built after the run, in the same build folder, with
``make views``, which is not part of ``make signoff``; the per-corner timing
models are the first written without the input driving cell. Each model holds
75 timing groups. The ports that the constraints time on the forwarded clocks
have no arc in them: lane_valid, lane_channel, lane_phase, lane_code,
lane_dither, rd_ready, rd_valid, rd_data and rd_last. Neither have scan_en,
test_mode and scan_out, since func holds scan_en and test_mode at 0, nor 8 of
the 16 scan_in pins. Of the 197 output pins
19 have an arc (cfg_out_data, cfg_out_frame, lane_clk and rd_clk), and of the
315 input pins 30. The cause was not traced. The netlist and the per-corner
SPEF views are complete, and those interfaces must be timed from them.
