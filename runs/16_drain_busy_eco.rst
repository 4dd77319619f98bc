=====================================================
Run 16: STATUS DRAIN_BUSY as a functional ECO
=====================================================

1. What ran
===========

Run 16 is the first run of release 1.3's flow, in which STATUS bit 3, DRAIN_BUSY
(design review, change CR-1), is patched into release 1.2's final database. It
ran in the working repository with the files of commit 0a0c0d4, from an empty
build folder, in two steps with twelve threads. ``make base`` rebuilt release
1.2's final database from commit ff99d2d with that commit's own Makefile, from
14:51 to 17:10. ``THREADS=12 make signoff`` then synthesized the new RTL, patched
it into that base, repaired and routed the patch, wrote the GDS, and ran the
sign-off command and the project's own checks, from 17:11 to 19:24. The release
run, ``SIGNOFF_RECORD=1 make signoff`` of the release commit in a fresh clone from
an empty build folder, has not run.

The base's final netlist and DEF equal run 15's byte for byte. The base target
checks them against the digests in flow/base.sha256 with ``sha256sum --check``,
which printed ``final.v: OK`` and ``final.def: OK``. The same check with the
first digest altered by one character printed ``final.v: FAILED`` and exited 1.
The base's synthesized netlist, power grid database and routed database were
compared with run 15's by digest as they came out, and each was equal.

The table below gives the stages of the second step. Each ECO routing is a
detailed routing of the whole block, most of it in pin access.

.. table:: Stage times of run 16's ECO

   ==================================  ========  ==========
   Stage                               Written   Time (min)
   ==================================  ========  ==========
   synthesis of the new RTL            17:11:48  0.8
   patch and its routing (9_patch)     17:48:35  36.8
   repair and its routing (9_repair)   18:13:07  24.5
   GDS                                 18:17:32  4.4
   ==================================  ========  ==========

2. The patch
============

flow/patch_cones.py compared release 1.2's synthesized netlist with the new one.
Synthesis restructures the flat netlist as a whole, so that 3,907 register and
macro inputs had another cone structure in the new netlist. The script therefore
compares function: every boundary pin and input port takes a pattern of 1,024
random bits drawn from its name, each cone is simulated, and a register input
whose value or whose set of boundary pins differs counts as changed. It found
the three new flip-flops and one changed input, with 64 cone cells to copy and
16 cone nets that the base already drives with a cone of the same structure.

::

   u_frame_control.drain_status_reg                             new sky130_fd_sc_hd__dfrtp_1
   u_register_ring.u_sync_drain_busy.data_out_reg               new sky130_fd_sc_hd__dfrtp_1
   u_register_ring.u_sync_drain_busy.stage_1_reg                new sky130_fd_sc_hd__dfrtp_1
   u_register_ring.reply_value[3]_reg                           input D
   3 new, 1 changed inputs, 64 cone cells to copy, 16 cone nets taken from the base

flow/patch.tcl made the new flip-flops scan flops under their RTL names and the
cone cells under the prefix ``patch_``. The old cone of reply_value[3]'s D input
lost its load and was swept, ten cells in all, two of them hold buffers of
release 1.2. Each new cell went into the run of fill cells nearest the mean
place of its neighbours, so that no cell of the base moved, and 113 fill cells
closed the gaps beside them. Each new flip-flop joined the clock leaf, reset and
scan enable of the nearest flip-flop on its own clock and entered that
flip-flop's chain just ahead of it.

::

   patch: 10 cells swept: _73474_ _73471_ place4218 _73470_ _73473_ _73467_ _73468_ _73469_ hold7760 hold8139
   patch: u_frame_control.drain_status_reg on the clock leaf clock_leaf_273_net, ahead of u_frame_control.skipped_syncs_total\[12\]_reg in its chain, 33.8 um away
   patch: u_register_ring.u_sync_drain_busy.data_out_reg on the clock leaf clock_leaf_446_net, ahead of u_register_ring.u_sync_acquisition_active.data_out_reg in its chain, 38.1 um away
   patch: u_register_ring.u_sync_drain_busy.stage_1_reg on the clock leaf clock_leaf_446_net, ahead of u_register_ring.discarded\[6\]_reg in its chain, 120.6 um away
   patch: 123 nets to route

The 123 nets whose pins changed lost their wires and were routed again. The
router stopped once on a pin without access point (DRT-1231) on a reset pin of a
cell that the patch did not touch, g_lane[15].u_lane.dither_history_2[2]_reg, so
that cell's nets were routed again in a second session. One new net, from a
clkbuf_1 of the cone placed 100 um beyond the ring's south end, broke the met1
side-area antenna ratio (1,282 against 400) and was repaired in one antenna round.

3. Repair and the ring's balance
================================

flow/patch_repair.tcl repaired the routed patch on its extracted parasitics, one
mode and corner a session, with the ECO's hold margin of 0.10 ns. Cells of the
base could not be resized to another width or removed. The first session balanced
the ring's tree (flow/ring_balance.tcl), which timed its 2,023 sinks at ss and
put one clkbuf_2 ahead of each of three early branches.

::

   ring_balance: 2023 sinks from 3.369 to 3.966 ns, a spread of 0.597 ns
   ring_balance: clock_group_499, sinks at 3.369 to 3.467 ns, 0.597 ns before the latest, 1 sky130_fd_sc_hd__clkbuf_2, now 3.538 to 3.636 ns
   ring_balance: clock_tap_468, sinks at 3.454 to 3.454 ns, 0.512 ns before the latest, 1 sky130_fd_sc_hd__clkbuf_2, now 3.641 to 3.641 ns
   ring_balance: clock_leaf_440, sinks at 3.469 to 3.469 ns, 0.498 ns before the latest, 1 sky130_fd_sc_hd__clkbuf_2, now 3.667 to 3.667 ns
   ring_balance: 3 branches padded with 3 sky130_fd_sc_hd__clkbuf_2, sinks from 3.510 to 3.966 ns, a spread of 0.456 ns, was 0.597

The ring's north branch (clock_group_499) holds the cfg_out port registers and
the ring's one-flip-flop leaves, which came earliest in release 1.2 (run 15's
record, section 5). A clkbuf_2 is the smallest step of the kit's clock cells,
about 0.20 ns at ss and 0.08 ns at ff ahead of a ring tree cell, and every
branch that the script pads needs between 0.01 and 0.15 ns to come within 0.45 ns
of the latest, so one step serves each. The latest branch is never padded.

The table below gives each session's worst slack at its start and end, on the
patch's parasitics with the session's new nets at pin loads and estimates.

.. table:: Repair sessions of run 16

   ==========  ==============  ==============  =========================================
   Session     Hold at start   Hold at end     Cells
   ==========  ==============  ==============  =========================================
   func ss     +0.234 ns       +0.234 ns       3 ring pads, 3 cone cells sized up for slew
   func ff     +0.032 ns       +0.103 ns       23 hold buffers
   shift ss    -0.324 ns       +0.310 ns       1 hold buffer
   shift ff    -0.018 ns       +0.101 ns       7 hold buffers
   ==========  ==============  ==============  =========================================

The shift sessions started below zero on new paths. At ss the worst was
drain_status_reg to the first stage of its synchronizer (-0.324 ns), which shift
times as a capture path, since the ring's flip-flops then run on clk_main about
1.2 ns after the main domain's (design review, SR-2). At ff it was the new cone
into reply_value[3] (-0.018 ns). The
router stopped twice more on reset pins of lane 15 whose nets the patch's
routing had made anew, and the third session routed clean. The flow's own timing
of the routed and extracted result follows.

::

   9_repair_func_slow   clk_main setup  2.595  hold 0.520    clk_cfg setup 3.585  hold 0.592
   9_repair_func_fast   clk_main setup  4.498  hold 0.103    clk_cfg setup 7.724  hold 0.127
   9_repair_shift_slow  clk_main setup  6.698  hold 0.405
   9_repair_shift_fast  clk_main setup  7.889  hold 0.101

4. Results
==========

The sign-off command ended with ``SIGNOFF FAIL``: 29 checks passed, and frozen
and record failed.

::

   SIGNOFF FAIL tcspc_backend (not signed off): 29 passed; failed: frozen, record; not applicable: rebuilt, levels, faults
   fail clock_tree: 3 changes: clock_group_499 (was sky130_fd_sc_hd__clkbuf_16 on clock_group_503.X at 1643.58 2167.84 MX, is sky130_fd_sc_hd__clkbuf_16 on clock_ring_balance_1.X at 1643.58 2167.84 MX), clock_leaf_440 (...), clock_tap_468 (...)
   fail excepted_endpoints: 5526, recorded as 5524 (within 0.02)

The frozen check's placement, pins, pin order and outline items passed, with the
ten swept cells excepted. Its clock-tree item failed on the three tree cells that
the ring's balance buffers now drive, which keep their places and masters but
were not in the except list. Commit 66c382b adds them, with the reason, and
``signoff run --only frozen`` on run 16's build then passed 6 of 6 items. The
check's figures follow.

::

   cells_added=101 cells_removed=10 cells_resized=0 cells_moved=0 nets_rerouted=420

The 101 added cells are the patch's 67, the three balance buffers and 31 hold
buffers. No cell of the base was resized or moved, and the three cells that
repair sized up for slew are the patch's own. Of the 420 rerouted nets, 123 had
their pins changed by the patch and 79 by the repair sessions. The others had
their wires changed without a pin change: the nets of the cells at which the
router stopped on lane 15's reset pins, which were routed again, and nets beside
the changed ones that the router moved. This run did not list them one by one. The record check compares the run's
figures with runs/signoff.csv, which holds release 1.2's. It fails on one
figure, the count of endpoints under a timing exception, 5,526 against 5,524,
since the new synchronizer adds endpoints on the asynchronous crossing into the
ring. The release run writes the record anew with ``SIGNOFF_RECORD=1``, which
has not been done.

Every other check passed, equivalence of the final netlist with the new
synthesized netlist and with the RTL among them, crossings with the drain
status entry, and slack, clocks and electrical at every corner in both modes.
The lines of the narrowest items follow.

::

   slack hold/func/ff_n40C_1v95 pass 0.10303 ns (at least 0), u_drain.entry_data[63]_reg/Q to u_drain.entry_data[36]_reg/SCD
   slack hold/shift/ff_n40C_1v95 pass 0.1011 ns (at least 0), lane_phase[11] to g_lane[5].u_lane.slot_phase[1]_reg/D
   slack setup/func/ss_100C_1v60 pass 2.5953 ns (at least 0), u_ring_bridge.window_start[0]_reg/Q to g_group[0].u_pipeline.out_of_window_count[14]_reg/D
   clocks port_skew/shift/ss_100C_1v60/clk_main pass 1.1719 ns (at most 1.5), g_lane[14].u_node.out_data[15]_reg/CLK at 3.987, mean 2.815; 0 of 7995 port registers over
   clocks slew/func/tt_025C_1v80 pass 133.84 ps (at most 150), g_lane[1].u_lane.shadow_low_limit[32]_reg/CLK; 0 of 7995 pins over
   electrical slew/func/ss_100C_1v60 pass 0 pins over; worst g_group[0].u_bank.u_page_b.u_macro/addr0[3] 0.8728 ns (at most 1)

The project's own steps ended with ``signoff checks: 6 passed, 2 failed``: the
sign-off step, and the floorplan check, which looked for a floorplan database
that the ECO's build does not make. Commit 66c382b points it at the base's
floorplan database, and the check then passed on run 16's final database, with
7,995 of 7,995 scan flip-flops chained. The clock reports passed in both modes at
both corners, with the lines below at ss in func, and the divider-phase,
four-state and scan-flush simulations passed on the final netlist. The scan flush
shifted all 7,995 flip-flops intact through 16 chains of 497 to 508 in 1,080
cycles.

::

   clk_main, all sinks    clk_main      3531    1.727    2.919     3.000  PASS
   rd_clk pin             clk_rd_fwd       1    2.990    3.314     3.500  PASS
   clk_main flops and macro pins        2714    2.431    2.919    0.488     0.600  PASS
   clk_cfg flops                        2023    3.523    3.967    0.444     0.600  PASS

5. Before and after
===================

The table below sets every target of the specification against run 15 (release
1.2) and run 16.

.. table:: Release 1.2 and release 1.3's flow

   ==================================  ==========  ==============  ==============
   Item                                Limit       Run 15 (1.2)    Run 16
   ==================================  ==========  ==============  ==============
   sign-off verdict                                PASS            FAIL (frozen,
                                                                   record)
   own checks passed                               8 of 8          6 of 8
   func setup at ss                    0           +2.617 ns       +2.595 ns
   shift setup at ss                   0           +6.699 ns       +6.698 ns
   hold at ff, func                    0           +0.032 ns       +0.103 ns
   hold at ff, shift                   0           +0.043 ns       +0.101 ns
   port skew in shift at ss            1.5 ns      1.176 ns        1.172 ns
   clk_main insertion at ss            3.0 ns      2.919 ns        2.919 ns
   clk_adc insertion at ss             3.5 ns      2.797 ns        2.797 ns
   clk_rd insertion at ss              3.5 ns      2.780 ns        2.780 ns
   lane_clk pin at ss                  3.5 ns      3.226 ns        3.226 ns
   rd_clk pin at ss                    3.5 ns      3.313 ns        3.314 ns
   clk_main skew at ss                 0.6 ns      0.488 ns        0.488 ns
   clk_adc skew at ss                  0.6 ns      0.381 ns        0.381 ns
   clk_rd skew at ss                   0.6 ns      0.109 ns        0.109 ns
   clk_cfg skew at ss, func and shift  0.6 ns      0.597 ns        0.444 ns
   clk_cfg skew at ff, func and shift  0.6 ns      0.240 ns        0.175 ns
   crossing skew at ss                 0.6 ns      0.294 ns        0.295 ns
   clock-pin slew at tt                150 ps      133.8 ps        133.8 ps
   worst slew at ss                    1.0 ns      0.873 ns        0.873 ns
   SRAM output load                    27.56 fF    24.68 fF        24.68 fF
   static drop                         3%          0.055%          0.055%
   power at tt (estimate)                          141.7 mW        141.7 mW
   cells placed                        74,000      55,440          55,535
   DRC markers, LVS                    clean       0, matched      0, matched
   ==================================  ==========  ==============  ==============

The clk_cfg skew meets the aim of 0.50 ns at both corners in both modes. The
rd_clk pin and the clk_main to clk_adc crossing skew came 1 ps later than run
15's, in the third decimal of the clock report, and every other clock figure is
equal.

6. What failed or was not checked
=================================

Run 16 is not the release run. It ran in the working repository, whose build
folder had only the base and its own stages, and not in a fresh clone of a
release commit. Its sign-off verdict is FAIL on frozen and record, and the
frozen item is mended only by a configuration change checked with ``--only
frozen``. ``signoff run --release`` did not run on it, and the timing summary was
not regenerated. ``make views`` ran on its build with three threads after the
own checks, from 19:30 to 19:42, and passed its checks: each corner's timing
model agreed with the netlist and SPEF timing of the same ports, exactly on
setup and hold and within 0.0749 ns (ss), 0.0464 ns (tt) and 0.0341 ns (ff) on
outputs, as release 1.2's did, and the model shifted by 0.3 ns failed.

The ECO's detailed routing stopped three times on reset pins of lane 15 without
access points (DRT-1231), each time on a cell the patch did not touch, and each
stop costs a session of pin access. The ring's balance chooses its pads from the
routed parasitics before the pads are routed, and its own estimate of the spread
was 0.456 ns against the routed 0.444 ns, so its margin to the aim of 0.50 ns
rests on one run. The rd_clk pin and one
crossing skew are 1 ps worse than release 1.2's.

The bench's drain_status run cannot tell a drain status register one clk_main
cycle late from the RTL, since the specification's window allows either value
in that cycle. Three hand-made mutants of drain_status therefore pass every run,
and no drawn mutant lands in the new logic.
