=====================================================
Run 23: full flow with the antenna mend, and sign-off
=====================================================

1. Purpose
==========

Run 23 builds a layout of the flow with the diode's LEF gate area dropped
(run 22) from the RTL, and signs it off with the mended own GDS antenna check in
make signoff. It ran as ``THREADS=12 SIGNOFF_RECORD=1 make signoff`` in a fresh
clone of commit 3362286 from an empty build folder, with the locked limits beside
the clone, from 22:29 on 2026-12-30. The flow reached the GDS at 03:05 on
2026-12-31, and the sign-off began then. Commit 3362286 changes only the own
check and its cases after commit 81be4c9, and the commits after it change the
documents only, so every stage's inputs are those of the flow that run 22's
build B ran at six threads.

2. Flow figures
===============

The route stage's repair and the ECO stage's routes logged the antenna figures
below. Each count of the route stage sums the repair on the global routes and
the three rounds after detailed routing.

.. table:: Antenna repair in run 23

   ================================================  ==================
   Figure                                            Run 23
   ================================================  ==================
   diodes inserted by the route stage                6,058
   jumpers inserted by the route stage               534
   nets after detailed routing, three rounds         118, 13, 3
   nets in ECO round 1's route, three rounds         3, 1, 1
   nets in ECO round 2's route, three rounds         1, 1, 0
   nets in ECO round 3's route                       0
   ================================================  ==================

Detailed routing and each ECO route ended with no violation. The ECO stage left
no net over the 0.9 ns slew target after its third round. The finish stage
reported the figures below, equal to those of run 22's build B.

::

   cells (taps, fill, decap left out)        61318
   cell area                                539845 um2
   macro area                              2845385 um2
   utilization (cells, macros)               47.69 %
   detailed-route violations                     0
   antenna violations                            0

3. Antennas on the GDS
======================

The own GDS check ran on run 23's GDS at three threads beside the sign-off, from
03:06 to 03:26, with the DEF and LEF copies of the build for the net names. Its
report ends as below, with no shape over the limit on any metal or cut layer.

::

   layer   shapes over the limit
   li1                         0
   met1                        0
   met2                        0
   met3                        0
   met4                        0
   met5                        0
   mcon                        0
   via                         0
   via2                        0
   via3                        0
   via4                        0

   antenna violations 0

The same check found 49 shapes over the limit on the GDS of the f71a44a rebuild
(run 22, build A), so the mend in the flow clears what that layout broke. While
the check reads the DEF for net names, KLayout's DEF reader logged 147 lines
"Macro not found in LEF file" for cells that the LEF copy does hold. The DEF only
names the report's rows, and the measurement reads the GDS alone, so the
verdict does not rest on it, but the cause was not traced.

4. Sign-off
===========

The sign-off command began at 03:05 and ended at 04:13 with the line below. DRC
took 68 minutes and LVS 34. The lock check compared the locked limits, and the
command wrote its figures to runs/signoff.csv.

::

   SIGNOFF PASS tcspc_backend: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks ran on the same build beside the sign-off command, each
with the command line and settings that scripts/signoff.sh gives it, at two or
three threads and with their reports in a folder of their own. Each passed, with
the lines below.

::

   clock_report: 13 passed, 0 failed        (func at ss and at ff)
   clock_report: 11 passed, 0 failed        (shift at ss and at ff)
   target_report: 4 passed, 0 failed
   SIM CHECKS PASS: divider_phase four_state reset_crossings scan_flush
   PASS check_floorplan
   RESET PATHS PASS (1041 endpoints checked)
   check_antennas_gds: 0 violations

``make signoff`` then began the same own checks in its own order after the
sign-off command, and they had not ended when this record was written, so its
closing line ``signoff checks: N passed, M failed`` is not recorded.

5. Before and after
===================

The table below compares run 23 with run 21, the previous signed-off layout. Both
columns come from the sign-off command and the own clock reports on sign-off's
parasitics. The antenna row of run 21 is the own GDS check on the rebuild of its
RTL and flow (run 22, build A).

.. table:: Run 21 against run 23

   ===============================  ==================  ==================
   Figure                           Run 21              Run 23
   ===============================  ==================  ==================
   setup at ss, func                +1.505 ns           +1.530 ns
   hold at ff, func                 +0.102 ns           +0.100 ns
   hold at ff, shift                +0.101 ns           +0.098 ns
   clk_main insertion at ss         2.926 ns            2.941 ns
   clk_main skew at ss              0.467 ns            0.481 ns
   lane_clk pin at ss               3.250 ns            3.250 ns
   rd_clk pin at ss                 3.155 ns            3.178 ns
   clk_cfg skew at ss               0.427 ns            0.439 ns
   clk_main to clk_adc crossing     0.272 ns            0.266 ns
   port skew in shift               1.035 ns            1.032 ns
   worst slew at ss                 0.892 ns            0.884 ns
   placed cells                     58,744              61,318
   cell area                        532,994 um2         539,845 um2
   utilization                      48.55%              48.64%
   power at the workload            141.5 mW            141.8 mW
   static drop                      0.052%              0.052%
   shapes over the antenna limit    49                  0
   ===============================  ==================  ==================

The 2,574 more cells are mostly diodes, since a diode now protects a net only
by its diffusion. The worst setup path at ss in func still runs from
u_frame_control.acquisition_active_reg to skipped_syncs[12] through the hold
buffer hold11029 (dlygate4sd3_1, 1.186 ns), as in run 21.

6. Unchecked
============

``make signoff``'s own run of the own checks had not ended when this record was
written, as section 4 says. ``signoff run --release``, ``make views`` and ``make
timing_summary`` were not run on run 23, so it is not a release. The thread count
differs from run 22's build B (twelve against six). Every figure of the route,
ECO and finish stages equals build B's, and so do the sign-off figures read on
build B to the digits then noted, but the databases were not compared byte for
byte, since build B's are gone. The cause of the DEF reader's 147 "Macro not found" lines in the own
check's log was not traced.
