=====================================================
Run 15: release 1.2 from a fresh clone
=====================================================

1. What ran
===========

Run 15 is ``SIGNOFF_RECORD=1 make signoff`` with twelve threads in a fresh clone
of commit ff99d2d, with its build folder linked to a new, empty folder. It ran
once to the end without a stop. ``make views`` ran on the same build with three
threads during the sign-off step, and ``make timing_summary`` with six threads
after the project's own checks. ``signoff run signoff/tcspc_backend.toml
--release -j 3`` ran on the same build with an output folder of its own, from the
end of the sign-off step.

The table below gives the time at which each stage's database was written. The
run started at 06:35:14.

.. table:: Stage times of run 15

   =============  ========  ===========
   Stage          Written   Time (min)
   =============  ========  ===========
   synthesis      06:36:07  0.9
   floorplan      06:36:14  0.1
   power grid     06:36:37  0.4
   placement      06:56:43  20.1
   clock tree     07:05:43  9.0
   routing        08:13:37  67.9
   ECO            08:39:09  25.5
   GDS            08:45:47  6.6
   =============  ========  ===========

The sign-off command ran for 3,712 s from 08:45, DRC the longest at 3,704 s from
its start, and the project's own checks ended at 09:57:20. ``make views`` ran from 08:52:51 to 09:05:06.

2. Repeat of runs 13 and 14
===========================

Commit ff99d2d has the flow of commit 3bb4022, since the commits after it change
the specification, the run records, the README, runs/signoff.csv, the layout
picture and signoff/pending only. The stages repeated exactly at the same thread
count. Run 15's synthesized netlist, placed netlist, placed database, clock-tree
database and routed database equal run 13's byte for byte, and its clock-tree
reports equal run 13's line for line. Its ECO-placed database, final netlist and
final DEF equal run 14's byte for byte. The ECO's lines are run 14's in both
rounds.

::

   clock_trim: 214 branches, latest 2.903 ns, earliest 2.212 ns, 151 padded with 169 buffers
   clock_trim: 11 gate copies added
   clock_trim: an inverter beside the ring's clock mux, and clock_ring_root_504 an inverter
   eco: after repair, 0 slew, 0 capacitance, hold slack 0.264 ns, 568 nets to route
   eco: round 2, 1 nets left over the slew target, which its repair does not reduce

The net that the ECO leaves is _36098_, at 0.923 ns on its routed result against
the ECO's own target of 0.9 ns, which stands 0.1 ns under the limit of 1.0 ns.
Runs 13 and 14 therefore stand for a build from an empty folder, and their
records hold the causes and fixes behind this layout. This record gives the
release run's verdicts and figures and the cause of the clk_cfg skew.

3. Results
==========

The sign-off command ended with ``SIGNOFF PASS``: 29 checks passed and none
failed, with frozen, rebuilt, levels, faults and record not applicable.

::

   SIGNOFF PASS tcspc_backend: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal run 14's, apart from the RTL simulation's run time (18.6 s
against 17.9 s), and runs/signoff.csv as run 15 wrote it equals the committed file
from run 14 byte for byte. The lines of its narrowest items follow.

::

   clocks port_skew/shift/ss_100C_1v60/clk_main pass 1.1757 ns (at most 1.5), g_lane[14].u_node.out_data[15]_reg/CLK at 3.989, mean 2.813; 0 of 7992 port registers over
   slack hold/func/ff_n40C_1v95 pass 0.032039 ns (at least 0), scan_in[0] to g_lane[0].u_lane.lfsr[10]_reg/SCD
   slack hold/shift/ff_n40C_1v95 pass 0.043093 ns (at least 0), g_lane[0].u_lane.slot_code[3]_reg/Q to g_group[0].u_serializer.held_code[1][3]_reg/SCD
   clocks slew/func/tt_025C_1v80 pass 133.84 ps (at most 150), g_lane[1].u_lane.shadow_low_limit[32]_reg/CLK; 0 of 7992 pins over
   electrical slew/func/ss_100C_1v60 pass 0 pins over; worst g_group[0].u_bank.u_page_b.u_macro/addr0[3] 0.8728 ns (at most 1)
   electrical capacitance/func/ss_100C_1v60 pass 0 pins over; worst u_gain_0.u_sram.u_macro/dout0[19] 24.68 fF (at most 27.56)

Setup at ss was +2.617 ns in func, from u_ring_bridge.window_start[0]_reg to a
pipeline's out-of-window counter, and +6.699 ns in shift, from scan_en to
scan_out[15]. DRC ran 236 rules and had no marker, LVS compared 418,599
instances, 52,728 nets and 512 ports and matched, and antennas, routing, static
drop (0.055% on VPWR, 0.051% on VGND), power (141.7 mW at tt, an estimate on the
SRAM's typical view), equivalence, structure, crossings, gate-level simulation,
coverage (98.4% of lines, 98.2% of branches) and mutants (27 of 30, 19 of 20)
passed. The run has 55,440 cells at 48.3% utilization.

The project's own steps of ``make signoff`` ended with ``signoff checks: 8 passed,
0 failed``, and ``make signoff`` exited without error. The clock reports equal run
14's line for line, apart from the folder names in their headings, and passed in
both modes at both corners, with the lines below at ss in the functional mode.

::

   clk_main, all sinks    clk_main      3530    1.727    2.919     3.000  PASS
   clk_adc flops          clk_adc       3240    2.186    2.797     3.500  PASS
   clk_rd flops           clk_rd          36    2.417    2.780     3.500  PASS
   lane_clk pin           clk_adc_fwd      1    2.914    3.226     3.500  PASS
   rd_clk pin             clk_rd_fwd       1    2.989    3.313     3.500  PASS
   clk_main flops and macro pins        2713    2.431    2.919    0.488     0.600  PASS
   clk_adc flops                        3240    2.416    2.797    0.381     0.600  PASS
   clk_cfg flops                        2021    3.373    3.970    0.597     0.600  PASS

The divider-phase, four-state and scan-flush simulations on the final netlist and
the floorplan check passed. ``make views`` built every view and passed its checks.
Each corner's timing model agreed with the netlist and SPEF timing of the same
ports, exactly on setup and hold and within 0.0749 ns (ss), 0.0464 ns (tt) and
0.0341 ns (ff) on outputs, on 309 of 311 inputs and 181 of 197 outputs. The model
shifted by 0.3 ns failed, as it must.

::

   PASS views slow: tcspc_backend_slow.lib, 309 of 311 inputs and 181 of 197 outputs timed, 1582 values compared, worst difference 0.0000 ns on checks (tolerance 0.020), 0.0749 ns on outputs (tolerance 0.100), 0 failures
   PASS views bad_model: the comparison fails the altered model
   views check: PASS

The layout picture drawn from run 15's final.gds equals the committed one from
run 14 byte for byte, so it stands unchanged.

4. Release verdict
==================

``signoff run signoff/tcspc_backend.toml --release -j 3`` ran on run 15's build
from the clone of ff99d2d, with its own output folder, from 09:53:24 to 11:06:14.

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tcspc_backend: 30 passed; not applicable: frozen, rebuilt, levels, faults

With ``--release`` the record check ran as well and passed on its 19 items,
comparing the run's figures with runs/signoff.csv. The other 29 checks gave the
verdicts of the run's own sign-off step. Release 1.2 is therefore commit ff99d2d,
signed off by the sign-off command, with every own check passing.

The table below sets release 1.2 (run 15) against release 1.1 (run 12) and run 14.

.. table:: Releases 1.1 and 1.2

   ==================================  ==========  ==============  ==============  ==============
   Item                                Limit       Run 12 (1.1)    Run 14          Run 15 (1.2)
   ==================================  ==========  ==============  ==============  ==============
   sign-off verdict                                PASS            PASS            PASS
   release verdict                                 PASS            not ended       PASS
   own checks passed                               5 of 8          8 of 8          8 of 8
   build folder                                    empty           run 13's        empty
   clk_main insertion at ss            3.0 ns      3.254 ns        2.919 ns        2.919 ns
   clk_main skew at ss                 0.6 ns      0.542 ns        0.488 ns        0.488 ns
   clk_cfg skew at ss                  0.6 ns      0.480 ns        0.597 ns        0.597 ns
   rd_clk pin at ss                    3.5 ns      3.438 ns        3.313 ns        3.313 ns
   port skew in shift at ss            1.5 ns      1.373 ns        1.176 ns        1.176 ns
   hold at ff, func                    0           +0.014 ns       +0.032 ns       +0.032 ns
   clock-pin slew at tt                150 ps      133.0 ps        133.8 ps        133.8 ps
   func setup at ss                    0           +2.521 ns       +2.617 ns       +2.617 ns
   cells                                           55,848          55,440          55,440
   ==================================  ==========  ==============  ==============  ==============

5. Cause of the clk_cfg skew
============================

The clk_cfg skew of run 14, 0.597 ns against 0.6, had no traced cause. A probe on
the final databases of runs 12, 13 and 14 with their sign-off SPEF at ss walked
the ring's tree from the ring's clock mux and timed every buffer input and every
flip-flop. The probe is not part of the flow. Both ends of the skew lie on the
same two branches in all three runs. The latest flip-flops hang on
clock_leaf_428, at the east end of the south band (x 2,647 um, y 174 um), below
clock_group_502, clock_group_496 and clock_tap_482. The earliest hang on
clock_leaf_394, a leaf of one flip-flop beside the ring's north pins (x 1,616 um,
y 2,173 um), below clock_group_503, clock_group_499 and clock_tap_469. Runs 13
and 14 have their earliest there, and run 12 had its earliest, 0.009 ns earlier,
on a one-flip-flop leaf of the east branch.

The ring's tree has no balance step, unlike the clk_main tree. It clusters taps
into groups by count with no span limit, so that clock_group_496 at x 2,284 um
drives taps from x 1,663 um to x 2,649 um, and its far tap sees 0.373 ns of
slew at its input. The north branch ends in leaves of one to five flip-flops,
which take 0.198 ns against 0.360 ns for a leaf of 24, and taps of light load.
The table below gives the delay of each level on the two branches, from the
input of the level-two group to the flip-flop's clock pin, in ns.

.. table:: Level delays of the ring's latest and earliest branches at ss

   ===================================  ======  ======  ======
   Level                                Run 12  Run 13  Run 14
   ===================================  ======  ======  ======
   east, group_502 to group_496         0.771   0.769   0.673
   east, group_496 to tap_482           0.628   0.638   0.638
   east, tap_482 to leaf_428            0.428   0.433   0.433
   east, leaf_428 to flip-flop          0.360   0.360   0.360
   north, group_503 to group_499        0.851   0.793   0.696
   north, group_499 to tap_469          0.445   0.408   0.408
   north, tap_469 to leaf_394           0.229   0.225   0.225
   north, leaf_394 to flip-flop         0.198   0.199   0.198
   east minus north, below level two    0.464   0.575   0.577
   ===================================  ======  ======  ======

From run 12 to run 13 the north branch's two long runs, 870 um from group_503
north to group_499 and on to the taps, became 0.095 ns faster, with group_499's
input slew down from 0.483 ns to 0.415 ns, while the east branch stayed within
0.013 ns. The ring's part of the tree script is the same in both runs and so is
the placement, so the change came with the routing of those nets after the
clk_main tree of commit d50db4f changed the channels' use. Run 14's inverters
above the groups sped the two level-two runs by 0.096 ns and 0.097 ns and left
the difference as it was.

Two trials of the tree script on run 14's placement, with three threads and
without the repairs after the tree, timed the ring with placement estimates at ss.
The first kept the tree as committed, and the second gave the ring's first group
level a span limit of 600 um. With the limit the latest flip-flop came 0.20 ns
earlier (4.444 ns against 4.641 ns), but the earliest, on a one-flip-flop leaf in
the middle of the die (x 1,663 um, y 737 um), came 0.26 ns earlier than the first
trial's earliest (3.475 ns against 3.738 ns), so the spread grew from 0.903 ns to
0.969 ns. A span limit alone therefore does not lower the skew. The fix that the traced
cause points to is a balance of the ring's branches in the ECO's clock trim on the
routed parasitics, with delay buffers ahead of the early one-flip-flop leaves, as
the clk_main branches have. It was not built in this run, since it would change
the flow of the release. The estimate's spread of 0.903 ns stands 0.31 ns over run
13's routed skew on the same structure and placement, so such a fix has to be
judged on routed parasitics.

6. What failed or was not checked
=================================

The clk_cfg skew keeps 0.003 ns under its limit, and section 5 gives its cause
and the fix it points to, which was not built or tried beyond the span trial on
placement estimates. The clk_main cap keeps 0.08 ns and the rd_clk pin 0.19 ns,
short of the 0.2 ns that a budget should hold. Hold at ff is +0.032 ns in func and
+0.043 ns in shift, and the ECO repairs hold at ss in the functional mode only.

The ECO leaves one net, _36098_, at 0.923 ns of slew on its own routed result
against its target of 0.9 ns. The sign-off command reads no pin over 1.0 ns, with
its worst at 0.873 ns on an SRAM address pin.

The timing views relate the lane and readout ports to clk_main and carry no OCV
derate. They stand in signoff/pending as timing_views. The antenna repair loop is
still written twice, in flow/route.tcl and flow/eco_route.tcl.

CI ran .ci/run in a fresh clone of commit ff99d2d with an empty HOME and six
threads, from 10:02 to 10:37, and ended with ``ci: 6 passed, 0 failed``.
