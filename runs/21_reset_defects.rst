================================================================
Run 21: layout of the reset defect mends, full flow and sign-off
================================================================

1. Purpose
==========

Run 21 lays out the RTL with the mends of three reset defects at the ring,
main-domain and lane boundaries (design review, section 6, RD-1 to RD-3), by a
full run of the flow of release 1.4 from the RTL. The flow ran as ``THREADS=12
make finish`` in a fresh clone of commit e16262c, from an empty build folder,
from 14:40 to 15:47 on 2026-12-29. The sign-off then ran as ``THREADS=12
SIGNOFF_RECORD=1 make signoff`` in a fresh clone of a later commit, with run 21's
build folder copied in. The commits between e16262c and the sign-off commit
change the bench, the own checks, the documents and the GDS stream, and no input
of the stages before the finish stage, so make reran only that stage, and its
final DEF and netlist equal run 21's byte for byte.

2. Causes and mends
===================

The first defect is the status of a RATE read met by a main reset. The node
took the lane's acknowledge before the ring's synchronizer showed the reset, and
the ring entry copied the node's OK. The ring entry now sets a flag whenever it
sees the main reset from the decode of a main-domain, gain or RATE access to its
reply, and such a reply is NOT_READY with data word 0. The bench's main_reset
run meets each of these accesses with a main reset in every clk_cfg cycle, and
on the RTL before the mend it ends as below.

::

   BENCH FAIL: ring read 0xc014 (data 0x0000, sent at cycle 12307): status OK, expected NOT_READY

The second defect is a reset inside a gain write's edge. The bridge's request
copies and gain request were cleared asynchronously by the main reset and drive
port 0 of the gain macros, and the ring's packet words and state, which feed its
request and held words, were cleared asynchronously by the ring reset. The copies
and the gain request now have no asynchronous reset, the ring's running flag
samples its reset net on clk_ring edges, and the ring clears on that flag. The
reset crossing simulation and the reset path check fail on the RTL before the
mend with the lines below.

::

   gain table 0 port 0 changed 2.838 ns after the clk_main edge with a write enabled (write enable 1 before, 0 after)
   RESET PATHS FAIL: 1021 endpoints reached through an asynchronous clear, 1 error

The third defect is a lane's load of its CHANNEL words with no strobe behind it.
Each node now raises channel_busy one clk_ring period before every change of its
words, and a lane loads only while the flag, synchronized on clk_main, is low.
The reset crossing simulation fails on the RTL before the mend with the lines
below, 107 times in all.

::

   lane 0 loads its channel settings at clk_adc edge 1 after the main reset, 11.650 ns after they changed
   lane 2 loads its channel settings 11.350 ns after the ring reset cleared them

On the mended RTL the bench passes its twelve runs, the reset crossing simulation
ends with ``RESET CROSSINGS PASS: 64 gain writes met by resets, 176 CHANNEL
writes across resets, 10752 lane loads with steady settings``, and the reset path
check with ``RESET PATHS PASS (1041 endpoints checked)``.

3. Flow figures
===============

The spare stage's figures are given below, from reports/4_spares.txt.

::

   registers                                      8092
   clusters covering the registers                  76
   extra clusters                                    7
   spare cells                                    2075
   spare cell area                               15681 um2
   largest cluster extent                         26.7 um
   farthest full cluster from a register         138.7 um at 2046.8, 787.4

Setup slack on clk_main at ss was +3.363 ns after placement, +3.082 ns after the
tree and +1.305 ns at global routing. Detailed routing went from 27,288
violations to 0 in eight iterations, its antenna rounds mended 115 nets and then
2, and the routes after each round reached 0 violations again. The ECO stage's
first round gave net475 a repeater halfway along its global route, 137 gcells
from its driver to its farthest load, and its second round found no net over the
slew target, as the lines below give.

::

   eco: slew_repeater_1 on net475, 137 gcells from the driver to the farthest load, 1 loads beyond gcell 342 159
   eco: round 2 on the routed result, 0 nets over the 0.900 ns slew target

The repair stage's ring balance read a spread of 0.471 ns at ss and padded one
leaf with one clkbuf_2, after which it read 0.427 ns. Hold repair added 38
buffers at ff in func and 6 at ff in shift. The finished layout has 58,744 cells
(taps, fill and decap left out), 532,994 um2 of cells and 47.60% utilization.

4. Sign-off
===========

The first sign-off, on commit e05b7e0, passed every check of the sign-off command
except DRC, and every own check except the scan flush on the final netlist. DRC
failed on one marker.

::

   fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1055.78, 85.44) in tcspc_backend

An o21ai_1 abuts an and2_0 there. The o21ai_1's nitride poly cut reaches its
east edge up to 1.645 um above the row's base, while the and2_0's leaves its
first 0.16 um bare above 1.345 um, so the two leave a 0.16 um gap. The GDS stream
now fills each gap under 0.27 um between NPC edges with the box between them and
stops if any NPC spacing or width error is left (commit 9e9cf12). On run 21 it
filled that one gap and no other.

The scan flush failed with 90,636 samples of a reset net at 0 during the shift,
all on the spare clusters' tie nets. The implementation specification (section
12.2) ties the spare flip-flops' RESET_B low and keeps them off the chains. The
chain trace already left them out, but its reset-net rule took their ties in,
and no earlier run had reached this step with spares on the final netlist. Spare
reset pins now count apart and must lie on a tie, while a chained flop on a tie
still fails the flush (commit 54eace9).

The second sign-off ran on commit 9e9cf12 from 16:53 to 17:23. The stream filled
the one gap, the final DEF and netlist were those of the first, and the sign-off
command and the own checks ended with the lines below.

::

   SIGNOFF PASS tcspc_backend: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff checks: 9 passed, 0 failed

The own checks are the clock report in both modes at ss and ff, the clock
arrival check, the divider-phase, four-state, reset crossing and scan-flush
simulations, the floorplan check and the reset path check on the final netlist.
The clk_cfg skew, which failed run 20's clock report at 0.674 ns, reads 0.427 ns
at ss and 0.158 ns at ff, within the 0.50 ns aim of the ring balance. The lock
check is not applicable in a clone outside the working repository. In the
working repository ``signoff lock`` compared the locked limits and printed LOCK
PASS.

5. Before and after
===================

The table below compares run 21 with run 20, the previous full build of the same
flow. Both columns come from the sign-off command's report and the own clock
reports on sign-off's parasitics.

.. table:: Run 20 against run 21

   ===============================  ==================  ==================
   Figure                           Run 20              Run 21
   ===============================  ==================  ==================
   setup at ss, func                +1.685 ns           +1.505 ns
   hold at ff, func                 +0.104 ns           +0.102 ns
   hold at ff, shift                +0.101 ns           +0.101 ns
   clk_main insertion at ss         2.753 ns            2.926 ns
   clk_main skew at ss              0.410 ns            0.467 ns
   clk_adc insertion at ss          2.756 ns            2.805 ns
   clk_rd insertion at ss           2.641 ns            2.731 ns
   lane_clk pin at ss               3.281 ns            3.250 ns
   rd_clk pin at ss                 3.172 ns            3.155 ns
   clk_cfg skew at ss               0.674 ns            0.427 ns
   clk_main to clk_adc crossing     0.257 ns            0.272 ns
   port skew in shift               1.336 ns            1.035 ns
   worst slew at ss                 1.18 ns             0.892 ns
   placed cells                     58,145              58,744
   utilization                      48.5%               48.55%
   power at the workload            140.2 mW            141.5 mW
   static drop                      0.051%              0.052%
   ===============================  ==================  ==================

The clk_main insertion delay at ss, 2.926 ns against the cap of 3.0 ns, and the
lane_clk pin, 3.250 ns against 3.5 ns, are closer to their caps than release
1.3's 2.919 ns and 3.226 ns. Neither was traced in this run.

The worst setup path at ss in func runs from u_frame_control.acquisition_active_reg
to skipped_syncs[12] and passes a hold buffer of 1.18 ns (hold11029,
dlygate4sd3_1), which the hold repair of the tree stage placed for the ff corner.
That cause of the fall from release 1.3's +2.595 ns was read from the path report
and not mended.

6. Unchecked
============

Four mutants of the reset logic survive the bench, since in zero-delay
simulation they change nothing at the ports (implementation specification,
section 11). No port-level test checks that a lane counts by the old or the new
CHANNEL settings and never a mix. The reset crossing simulation runs on the RTL
only. ``signoff run --release``, ``make views`` and ``make timing_summary`` were
not run on run 21.
