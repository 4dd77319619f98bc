=========================================================
Run 20: release 1.4 flow, first build through sign-off
=========================================================

1. Purpose
==========

Run 20 is the first build of release 1.4's flow that reached the GDS and the
sign-off step. It ran as ``THREADS=12 SIGNOFF_RECORD=1 make signoff`` in a fresh
clone of commit 2b48233, from an empty build folder, from 17:22 on 2026-12-28; the sign-off
command ended at 21:45 and the own checks ran after it. Ahead of it, a trial took copies of run 19's build through the ECO,
repair and finish stages to find faults in the stages that run 19 never reached.
Release 1.4 is not signed off. The sign-off command failed on electrical, and
the own clock report failed on the clk_cfg skew at ss.

2. Causes and mends before the run
==================================

Run 19's detailed routing left 30 met4 shorts at the east edges of group 1's
SRAMs. The routers' gcell grid starts at x = 0.23 um since release 1.4
(implementation specification, section 8.2), and the first global route writes
its guides on that grid. A probe on run 19's tree database showed that
``global_route -end_incremental`` and antenna repair write every net's guides
again from the die origin, as the lines below give.

::

   ORIGINS after global_route: origin0 0 origin230 420797
   ORIGINS after empty incremental: origin0 420797 origin230 0
   ORIGINS after repair_antennas: origin0 425528 origin230 0

The detailed router then read each guide across two of its gcells, and wires
went into the gcell column over the SRAM's vccd1 and vssd1 rings, where no free
track lies. flow/route_antennas.tcl now shifts every guide that lies off the grid
by the grid's origin before each detailed route (12 s on the whole block). On run
19's routed database a detailed route with the shifted guides went from 30
violations to 0 in twelve iterations (commit fdbde7b).

The trial then stopped three times, once in each of three places. The
forwarded-clock trim of the ECO stage averaged the register clock arrivals, and
the spare flops' clocks, tied low, read -INF (commit fdbde7b). The ECO's upsizing
looked a net up by the timer's name, which drops the database's escapes (commit
a522c35). The ECO routing logs of later rounds overwrote earlier ones (commit
2b48233). With these mends the trial ran through finish.

3. Flow figures
===============

The databases up to the tree stage equal run 19's byte for byte, so the spare
stage's figures are run 19's. The table below gives them, from
reports/4_spares.txt.

::

   registers                                      7995
   clusters covering the registers                  75
   extra clusters                                    7
   spare cells                                    2050
   spare cell area                               15492 um2
   largest cluster extent                         29.9 um
   farthest full cluster from a register         141.5 um at 768.4, 20.4

The floorplan kept the fixed core of 3,261.86 x 2,176.00 um at 45.95% of cells
and macros. Clock slack on clk_main at ss was +3.360 ns after placement, +2.965 ns
after the tree and +1.569 ns at global routing, with no overflow. Detailed routing
went from 28,793 violations to 0 in eight iterations, and its antenna rounds
mended 89 nets and then 4, with none left. The finished layout has 58,145 cells
(taps, fill and decap left out), 531,427 um2 of cells and 47.58% utilization.

The picture below marks the 82 spare clusters on the routed layout of run 20.

.. image:: spares.png

4. ECO and repair stages
========================

The ECO stage ran three rounds. Each left the clock-gate enable net10485 of group
1's bank over the slew target, as its log gives.

::

   eco: round 3 on the routed result, net10485 over the 0.900 ns slew target, 1.118 ns at g_group[1].u_bank.u_clock_gate.u_cell_copy_30/GATE
   eco: round 3, 2 nets left over the slew target, which its repair does not reduce

The net's driver stands south of page B of group 1 and its eight loads north of
it. Repair places its buffers on the straight line over the macro, where no cell
can stand, and the global route takes the net 1.5 mm round the macro's west side,
952 um of it on met1 and 766 um on met2. Commit e440dce gives such a net a
repeater halfway along its global route. On the trial's database the next ECO
round read no pin over 1.0 ns on extracted parasitics, but run 20 was built
before that commit.

The repair stage's ring balance padded 19 branches of the clk_cfg tree. The
session's own figures, which lose the changed nets' wire delay, read a spread of
0.644 ns before and 0.685 ns after. The earliest leaf, clock_leaf_456 at 3.591
ns, needed two pads, had room under the ceiling for one, and got none. Commit
fedc83e gives such a leaf the pads that fit, and the same session then read 0.565
ns. Padding each early sink of a split cell as well read 0.567 ns, and that
change was not taken. Hold repair then added 12 buffers at ff in func and 11 at
ff in shift.

5. Sign-off
===========

The sign-off command ended with the line below. Every other check passed, among
them equivalence of the final netlist with the synthesized one, RTL equivalence,
gate-level simulation, LVS, DRC, routing, antenna, crossings, slack and clocks.

::

   SIGNOFF FAIL tcspc_backend (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Electrical failed on the eight gate pins of net10485 in both modes at ss, with
1.18 ns against the limit of 1.0 ns (section 4). The own clock report failed on
one item at ss in each mode, the clk_cfg skew, as the line below from
reports/clock_func_slow.txt gives. At ff the same skew is 0.253 ns.

::

   clk_cfg flops                        2023    3.560    4.234    0.674     0.600  FAIL

The in-session figure of the repair stage, 0.685 ns, was within 11 ps of this
one. The clock arrival check failed as a consequence of the two clock reports,
and the target report counted 2 passed and 2 failed. The scan-flush, four-state
and divider-phase simulations and the floorplan check follow in the same step
and had not ended when this record was written, so their results are not given
here.

6. Before and after
===================

The table below compares run 20 with release 1.3 (run 17). Run 20's figures come
from the sign-off command's report and the own clock reports on sign-off's
parasitics.

.. table:: Run 17 against run 20

   ===============================  ==================  ==================
   Figure                           Run 17 (1.3)        Run 20
   ===============================  ==================  ==================
   setup at ss, func                +2.595 ns           +1.685 ns
   setup at ss, shift               +6.698 ns           +6.781 ns
   hold at ff, func                 +0.103 ns           +0.104 ns
   hold at ff, shift                +0.101 ns           +0.101 ns
   clk_main insertion at ss         2.919 ns            2.753 ns
   clk_main skew at ss              0.488 ns            0.410 ns
   clk_adc insertion at ss          2.797 ns            2.756 ns
   clk_rd insertion at ss           2.780 ns            2.641 ns
   lane_clk pin at ss               3.226 ns            3.281 ns
   rd_clk pin at ss                 3.314 ns            3.172 ns
   clk_cfg skew at ss               0.444 ns            0.674 ns
   clk_main to clk_adc crossing     0.295 ns            0.257 ns
   port skew in shift               1.172 ns            1.336 ns
   worst slew at ss                 0.873 ns            1.18 ns
   placed cells                     55,535              58,145
   utilization                      48.3%               48.5%
   power at the workload            141.7 mW            140.2 mW
   static drop                      0.055%              0.051%
   ===============================  ==================  ==================

Three clock figures came closer to their caps than release 1.3's. The clk_cfg
skew is section 4's. The lane_clk pin (3.281 against 3.5 ns) and the port skew
in shift (1.336 against 1.5 ns) were not traced in this run.

7. Unchecked
============

The two mends of commits e440dce and fedc83e were tried on copies of the build
only, the repeater through one ECO round and its extraction, the ring pads in
the repair stage's own session, and neither reached sign-off. ``signoff run
--release``, ``make views`` and ``make timing_summary`` were not run on run 20,
since it is not a release. The lane_clk pin and the shift port skew were not
traced. Setup at ss in func fell from +2.595 to +1.685 ns, and its cause was not
traced.
