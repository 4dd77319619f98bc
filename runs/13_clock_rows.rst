=====================================================
Run 13: bank channel clock row and balance target
=====================================================

1. What ran
===========

Run 13 is ``SIGNOFF_RECORD=1 make signoff`` with twelve threads in a fresh clone
of commit d50db4f, with its build folder linked to a new, empty folder. It ran
once to the end without a stop. Before it, the tree script of that commit ran
alone with eight threads on run 12's placed database, in a clone of its own, to
judge the change on global routes. Probes read run 12's and run 13's routed
databases with the sign-off extraction at ss in OpenSTA sessions of their own
with three threads.

The table below gives the time at which each stage's database was written. The
run started at 00:50:23.

.. table:: Stage times of run 13

   =============  ========  ===========
   Stage          Written   Time (min)
   =============  ========  ===========
   synthesis      00:51:17  0.9
   floorplan      00:51:24  0.1
   power grid     00:51:55  0.5
   placement      01:12:49  20.9
   clock tree     01:20:16  7.5
   routing        02:27:27  67.2
   ECO            02:59:21  31.9
   GDS            03:05:09  5.8
   =============  ========  ===========

The routing time holds the four hold sessions after the tree (about 25 minutes).
Synthesis and placement repeated run 12's, so the tree started from the same
placed database as the trial.

2. Cause
========

Run 12's latest clk_main sink, g_group[0].u_bank.copy_1_count[7]_reg at 3.254 ns,
hangs on a branch that the tree's balance had padded with two delay buffers and
the ECO's trim with none. Its path at ss on run 12's sign-off parasitics reads as
below.

::

   Fanout      Cap     Slew    Delay     Time   Description
        9    0.358    0.232    0.212    1.246 ^ clock_spine_510/Y (sky130_fd_sc_hd__clkinv_16)
                      0.756    0.369    1.614 ^ clock_delay_664/A (sky130_fd_sc_hd__clkbuf_16)
        1    0.011    0.069    0.501    2.115 ^ clock_delay_664/X (sky130_fd_sc_hd__clkbuf_16)
        1    0.010    0.055    0.217    2.333 ^ clock_delay_663/X (sky130_fd_sc_hd__clkbuf_16)
        1    0.009    0.054    0.210    2.543 ^ clock_delay_901/X (sky130_fd_sc_hd__clkbuf_16)
        6    0.058    0.118    0.275    2.819 ^ clock_tap_169/X (sky130_fd_sc_hd__clkbuf_16)
        8    0.032    0.178    0.434    3.253 ^ g_group[0].u_bank.u_clock_gate.u_cell_copy_14/GCLK (sky130_fd_sc_hd__sdlclkp_4)

Two causes stand in these lines. First, the spine stands on the row above the
gain row at y 1,148 um, and all seven of its taps stand in the channel between the
page B and page A rows, 490 to 950 um north of it. Its drop runs round the page B
macros, takes 0.369 ns of wire and reaches the first pad at 0.756 ns of slew.
The branches of two such spines held the latest sinks of run 12. Second, the
tree's balance padded every branch up to the latest estimate of its last round,
3.195 ns, which its own first round of pads had raised from 3.049 ns. On the routed
parasitics the branches came 0.18 ns before their estimates on average, with a
spread of 0.08 ns, but the seven branches of this spine came up to 0.17 ns after
them. Padded up to the estimate, they came out latest. The latest branch without a
pad read 3.032 ns, on the other such spine.

3. Fix
======

Commit d50db4f makes two changes to flow/cts.tcl.

a. Branches north of the page B row hang on a third clock row along the middle of
the channel between the page B and page A rows, with a root at the pin for each
half and relays as on the other rows. The spines of that row drive their taps
over short drops inside the channel.

b. The balance pads each branch up to a target 0.30 ns before the latest branch
of its first round, which has no pad yet, and keeps that target in later rounds.
The margin covers the spread of routed against estimated arrivals seen in run 12.
The ECO's trim, which times the routed tree, finishes the balance and never pads
the latest branch.

The tree script on run 12's placement gave the lines below.

::

   cts: balance round 0, latest leaf 2.985 ns, earliest 2.070 ns, target 2.685 ns, 55 delay buffers
   cts: balance round 1, latest leaf 2.992 ns, earliest 2.358 ns, target 2.685 ns, 7 delay buffers

The tree has 625 clock cells against run 12's 1,007, since it needs 62 balance
pads in place of 446. The estimate of the latest sink before balance fell from
3.049 ns to 2.985 ns.

4. Results
==========

The ECO's trim read the routed tree at ss before its pads as below.

::

   clock_trim: 214 branches, latest 2.903 ns, earliest 2.212 ns, 151 padded with 169 buffers

The table below compares each branch's latest sink on the routed parasitics before
the ECO with the tree script's estimate, in runs 12 and 13.

.. table:: Routed against estimated branch arrivals at ss

   ======================  ===============  ===============
   Figure                  Run 12           Run 13
   ======================  ===============  ===============
   branches                214              214
   mean difference         -0.182 ns        -0.173 ns
   spread (std. dev.)      0.084 ns         0.048 ns
   latest difference       +0.173 ns        -0.081 ns
   latest routed branch    3.254 ns, pads   2.903 ns, no pad
   ======================  ===============  ===============

The project's clock report on run 13's final database and sign-off parasitics at
ss in the functional mode passed every item, with the lines below.

::

   clk_main, all sinks    clk_main      3530    1.727    2.919     3.000  PASS
   clk_adc flops          clk_adc       3240    2.186    2.798     3.500  PASS
   clk_rd flops           clk_rd          36    2.417    2.780     3.500  PASS
   lane_clk pin           clk_adc_fwd      1    2.914    3.226     3.500  PASS
   rd_clk pin             clk_rd_fwd       1    2.989    3.313     3.500  PASS
   clk_main flops and macro pins        2713    2.431    2.919    0.488     0.600  PASS
   clk_cfg flops                        2021    3.944    4.537    0.594     0.600  PASS

The latest clk_main sink is now u_frame_control.skipped_syncs[1]_reg, a free
flip-flop on a leaf of clock_tap_330 in the bank channel.

The sign-off command failed one item of 19 in its clocks check, port skew in
shift at ss.

::

   fail port_skew/shift/ss_100C_1v60/clk_main: 1.58 ns (at most 1.5), g_lane[14].u_node.out_data[15]_reg/CLK at 4.53, mean 2.95; 72 of 7992 port registers over

In shift the ring's flip-flops take clk_main through the ring's clock mux and the
ring's own tree of five levels, which ends near 4.5 ns as in run 12. The clk_main
tree now ends 0.33 ns earlier, so the mean register arrival fell from 3.18 ns to
2.95 ns, and the ring's latest flip-flops came to lag it by more than the limit.
The ring's path at ss shows where the time goes.

::

   Fanout      Cap     Slew    Delay     Time   Description
       12    0.246    0.254    0.308    0.795 ^ clock_ring_feed_560/Y (sky130_fd_sc_hd__clkinv_16)
        1    0.113    0.516    0.770    1.628 ^ u_clock_reset.u_clock_mux_ring.u_cell/X (sky130_fd_sc_hd__mux2_4)
        4    0.434    0.661    0.863    2.505 ^ clock_ring_root_504/X (sky130_fd_sc_hd__clkbuf_16)
        3    0.250    0.391    0.753    3.310 ^ clock_group_502/X (sky130_fd_sc_hd__clkbuf_16)
        3    0.238    0.372    0.623    3.948 ^ clock_group_496/X (sky130_fd_sc_hd__clkbuf_16)
        4    0.066    0.131    0.431    4.394 ^ clock_tap_482/X (sky130_fd_sc_hd__clkbuf_16)
       24    0.097    0.172    0.354    4.750 ^ clock_leaf_433/X (sky130_fd_sc_hd__clkbuf_16)

Run 14 mends this item in the ECO. The sign-off command's other checks and the
project's other steps on run 13 are given in section 5.

5. Other checks
===============

The sign-off command ran from 03:05 to 04:09 (3,849 s) and ended as below.

::

   SIGNOFF FAIL tcspc_backend (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

Its other items passed. Setup at ss was +2.617 ns in func (run 12: +2.521) and
+6.699 ns in shift. Hold at ff was +0.032 ns in func, from scan_in[0] to a lane
register's scan input (run 12: +0.014 ns on a lane input), and +0.043 ns in shift.
Clock-pin slew at typical was 133.8 ps, the worst slew at ss 0.873 ns and the worst
SRAM output load 24.7 fF. DRC had no marker, LVS matched, and antennas, routing,
static drop (0.055%), power (141.7 mW at tt, an estimate on the SRAM's typical
view), equivalence, crossings, gate-level simulation, coverage and mutants passed.
The run has 55,439 cells at 48.3% utilization.

The ECO's rule that ends a round which mends nothing took effect here for the
first time.

::

   eco: round 2, 1 nets left over the slew target, which its repair does not reduce

The net, _36098_, read 0.923 ns at ss against the ECO's target of 0.9 ns and the
limit of 1.0 ns.

The project's clock reports passed in both modes at both corners, and the arrival
summary with them. The divider-phase, four-state and scan-flush simulations on the
final netlist and the floorplan check passed, so the own checks ended with
``signoff checks: 7 passed, 1 failed``, the failed step being the sign-off command.

6. Not done
===========

No pad or tree change below the trunk was made for the latest sink, which now
hangs on a free tap of four leaves (0.22 pF, 0.55 ns at ss). The clk_main cap
keeps 0.08 ns of margin, short of the 0.2 ns that a budget should hold. The
clk_cfg skew came to 0.594 ns against 0.6, from 0.480 ns in run 12, and its cause
was not traced. The calibration of section 4 rests on two builds of one placement.
