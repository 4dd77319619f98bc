=====================================================
Run 17: release 1.3 from a fresh clone
=====================================================

1. What ran
===========

Run 17 is ``SIGNOFF_RECORD=1 make signoff`` with twelve threads in a fresh clone
of commit 5e0bdc1, with its build folder linked to a new, empty folder. It ran
once to the end without a stop, from 20:28:35 to 00:50:43. ``make base``
rebuilt release 1.2's final database from commit ff99d2d inside it, and the ECO
then patched the new RTL into that base, repaired and routed the patch, wrote the GDS, and ran the
sign-off command and the project's own checks. ``signoff run
signoff/tcspc_backend.toml --release -j 3`` ran on the same build with an output
folder of its own, from 00:50:34, at the end of the project's own checks.
``make views`` ran with three threads during the sign-off step, from 23:55 to
00:04, and ``make timing_summary`` with six threads after the own checks.

The base's final netlist and DEF equal run 15's byte for byte. The base target
checked them against the digests in flow/base.sha256 and printed the lines below.

::

   cd build/base/tree/build/tcspc_backend && sha256sum --check /var/cache/montrose-tcspc/release17/flow/base.sha256
   final.v: OK
   final.def: OK

The table below gives the time at which each stage's database was written.
Within the base, placement ended at 20:48:41, the clock
tree at 20:56:09 and routing at 22:07:57.

.. table:: Stage times of run 17

   ==================================  ========  ==========
   Stage                               Written   Time (min)
   ==================================  ========  ==========
   synthesis of the new RTL            20:29:19  0.7
   base, release 1.2 (final.gds)       22:43:16  134.0
   patch and its routing (9_patch)     23:18:47  35.5
   repair and its routing (9_repair)   23:41:44  23.0
   GDS                                 23:45:24  3.7
   ==================================  ========  ==========

2. Repeat of run 16
===================

Commit 5e0bdc1 runs the flow of run 16 (commit 0a0c0d4) with three changes. The
frozen configuration excepts the three ring tree cells that the balance buffers
drive, the floorplan check reads the base's floorplan database, and
flow/patch.tcl searches for the nearest cell of each new flip-flop in one
procedure. The stages repeated exactly at the same thread count. Every database
and netlist of run 17's base, from the synthesized netlist to the final DEF,
equals run 16's byte for byte, and so do the placed patch, the patched and
repaired databases, the final netlist and the final DEF, compared with cmp. The
flow's SPEF files differ from run 16's in their date line only. The GDS equals
run 16's in every record but the time stamps of the library and its cells,
which a script outside the flow compared record by record. The clock reports and
scan chains equal run 16's line for line.

The patch's lines are run 16's. flow/patch_cones.py found the three new
flip-flops and one changed register input, with 64 cone cells to copy, and
flow/patch.tcl swept the ten cells that the change left without load.

::

   patch_cones: 3 new, 1 changed inputs, 64 cone cells, 16 base nets
   patch: 10 cells swept: _73474_ _73471_ place4218 _73470_ _73473_ _73467_ _73468_ _73469_ hold7760 hold8139
   patch: u_frame_control.drain_status_reg on the clock leaf clock_leaf_273_net, ahead of u_frame_control.skipped_syncs_total\[12\]_reg in its chain, 33.8 um away
   patch: u_register_ring.u_sync_drain_busy.data_out_reg on the clock leaf clock_leaf_446_net, ahead of u_register_ring.u_sync_acquisition_active.data_out_reg in its chain, 38.1 um away
   patch: u_register_ring.u_sync_drain_busy.stage_1_reg on the clock leaf clock_leaf_446_net, ahead of u_register_ring.discarded\[6\]_reg in its chain, 120.6 um away
   patch: 123 nets to route

The router stopped on a pin without access point (DRT-1231) at the same reset
pins of lane 15 as in run 16, once in the patch's routing and twice in the
repair's, and each stop cost a second session of pin access. The ring's balance
gave the lines below, as in run 16.

::

   ring_balance: 2023 sinks from 3.369 to 3.966 ns, a spread of 0.597 ns
   ring_balance: clock_group_499, sinks at 3.369 to 3.467 ns, 0.597 ns before the latest, 1 sky130_fd_sc_hd__clkbuf_2, now 3.538 to 3.636 ns
   ring_balance: clock_tap_468, sinks at 3.454 to 3.454 ns, 0.512 ns before the latest, 1 sky130_fd_sc_hd__clkbuf_2, now 3.641 to 3.641 ns
   ring_balance: clock_leaf_440, sinks at 3.469 to 3.469 ns, 0.498 ns before the latest, 1 sky130_fd_sc_hd__clkbuf_2, now 3.667 to 3.667 ns
   ring_balance: 3 branches padded with 3 sky130_fd_sc_hd__clkbuf_2, sinks from 3.510 to 3.966 ns, a spread of 0.456 ns, was 0.597

Run 16's record gives the cause of each step, the repair sessions and the ring's
balance in full. This record gives the release run's verdicts and figures.

3. Results
==========

The sign-off command ended with ``SIGNOFF PASS``: 30 checks passed and none
failed, with frozen among them, and rebuilt, levels, faults and record not
applicable. The record check wrote the run's 17 figures to runs/signoff.csv with
``--record`` and compared none.

::

   PASS  frozen       6 of 6 items passed, 420 s
   SIGNOFF PASS tcspc_backend: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check compared the final database with release 1.2's, which ``make
base`` rebuilt. Placement, pins, pin order, outline and clock tree showed no
change outside the except list, and no except entry went unused. Its figures
follow.

::

   cells_added=101 cells_removed=10 cells_resized=0 cells_moved=0 nets_rerouted=420

Every sign-off figure equals run 16's, apart from the RTL simulation's run time
(17.5 s against 19.9 s). The lines of the narrowest items follow.

::

   slack setup/func/ss_100C_1v60 pass 2.5953 ns (at least 0), u_ring_bridge.window_start[0]_reg/Q to g_group[0].u_pipeline.out_of_window_count[14]_reg/D
   slack hold/func/ff_n40C_1v95 pass 0.10303 ns (at least 0), u_drain.entry_data[63]_reg/Q to u_drain.entry_data[36]_reg/SCD
   slack hold/shift/ff_n40C_1v95 pass 0.1011 ns (at least 0), lane_phase[11] to g_lane[5].u_lane.slot_phase[1]_reg/D
   clocks port_skew/shift/ss_100C_1v60/clk_main pass 1.1719 ns (at most 1.5), g_lane[14].u_node.out_data[15]_reg/CLK at 3.987, mean 2.815; 0 of 7995 port registers over
   clocks slew/func/tt_025C_1v80 pass 133.84 ps (at most 150), g_lane[1].u_lane.shadow_low_limit[32]_reg/CLK; 0 of 7995 pins over
   electrical slew/func/ss_100C_1v60 pass 0 pins over; worst g_group[0].u_bank.u_page_b.u_macro/addr0[3] 0.8728 ns (at most 1)
   electrical capacitance/func/ss_100C_1v60 pass 0 pins over; worst u_gain_0.u_sram.u_macro/dout0[19] 24.68 fF (at most 27.56)
   ir drop/VPWR pass 0.054722 % (at most 3), 0.985 mV at clock_root_558 (15.64, 1090.72)

Setup at ss was +2.595 ns in func and +6.698 ns in shift, from scan_en to
scan_out[15]. DRC ran 236 rules and had no marker, LVS compared 418,689
instances, 52,819 nets and 512 ports and matched, and antennas, routing, static
drop (0.055% on VPWR, 0.051% on VGND), power (141.7 mW at tt, an estimate on the
SRAM's typical view), equivalence of the final netlist with the new synthesized
netlist, RTL equivalence, structure, crossings, gate-level simulation, bench
(twelve runs), coverage (98.4% of lines, 98.2% of branches) and mutants (27 of
30, 19 of 20) passed. The run has 55,535 cells.

The project's own steps of ``make signoff`` ended with ``signoff checks: 8 passed,
0 failed``, and ``make signoff`` exited without error. The clock reports passed in
both modes at both corners, with the lines below at ss in the functional mode.

::

   clk_main, all sinks    clk_main      3531    1.727    2.919     3.000  PASS
   clk_adc flops          clk_adc       3240    2.186    2.797     3.500  PASS
   clk_rd flops           clk_rd          36    2.417    2.780     3.500  PASS
   lane_clk pin           clk_adc_fwd      1    2.914    3.226     3.500  PASS
   rd_clk pin             clk_rd_fwd       1    2.990    3.314     3.500  PASS
   clk_main flops and macro pins        2714    2.431    2.919    0.488     0.600  PASS
   clk_adc flops                        3240    2.416    2.797    0.381     0.600  PASS
   clk_cfg flops                        2023    3.523    3.967    0.444     0.600  PASS
   clk_main to clk_adc      5144    0.295     0.600  PASS

The clk_cfg skew is 0.444 ns at ss and 0.175 ns at ff in both modes, within the
aim of 0.50 ns. The divider-phase, four-state and scan-flush simulations on the
final netlist and the floorplan check passed.

::

   DIVIDER PHASE PASS: 9 resets and 4 scan episodes, clocks restart 5 cycles after every release
   FOUR STATE PASS: 4892 clk_main and 611 clk_cfg cycles after reset, every control output known, 2 replies known (netlist)
   SCAN FLUSH PASS: 16 chains of 497 to 508 flops (7995 in all) shift intact in 1080 cycles, 220 reset nets steady, main_reset_n is g_group[0].u_bank.main_reset_n, ring_reset_n is g_lane[0].u_node.ring_reset_n
   PASS scan_chains            7995 of 7995 scan flops chained, lengths 497 498 505 508

``make views`` built every view and passed its checks. Each corner's timing
model agreed with the netlist and SPEF timing of the same ports, exactly on
setup and hold and within 0.0749 ns (ss), 0.0464 ns (tt) and 0.0341 ns (ff) on
outputs, on 309 of 311 inputs and 181 of 197 outputs, as in release 1.2. The
model shifted by 0.3 ns failed, as it must.

::

   PASS views slow: tcspc_backend_slow.lib, 309 of 311 inputs and 181 of 197 outputs timed, 1582 values compared, worst difference 0.0000 ns on checks (tolerance 0.020), 0.0749 ns on outputs (tolerance 0.100), 0 failures
   PASS views bad_model: the comparison fails the altered model
   views check: PASS

The layout picture, runs/layout.png, is drawn by scripts/layout_picture.py from
run 17's final.gds.

4. Release verdict
==================

``signoff run signoff/tcspc_backend.toml --release -j 3`` ran on run 17's build
from the clone of 5e0bdc1, with its own output folder, from 00:50:34 to 02:15:27,
beside CI for part of that time.

::

   PASS  frozen       6 of 6 items passed, 634 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tcspc_backend: 31 passed; not applicable: rebuilt, levels, faults

With ``--release`` the record check ran as well and passed on its 19 items,
comparing the run's figures with runs/signoff.csv as the sign-off step had
written it. The other 30 checks gave the verdicts of the run's own sign-off step.
Release 1.3 is therefore commit 5e0bdc1, signed off by the sign-off command with
the release bars, with every own check passing.

5. Before and after
===================

The table below sets every target of the specification against run 15 (release
1.2) and run 17 (release 1.3).

.. table:: Releases 1.2 and 1.3

   ==================================  ==========  ==============  ==============
   Item                                Limit       Run 15 (1.2)    Run 17 (1.3)
   ==================================  ==========  ==============  ==============
   sign-off verdict                                PASS            PASS
   release verdict                                 PASS            PASS
   own checks passed                               8 of 8          8 of 8
   build folder                                    empty           empty
   func setup at ss                    0           +2.617 ns       +2.595 ns
   shift setup at ss                   0           +6.699 ns       +6.698 ns
   hold at ff, func                    0           +0.032 ns       +0.103 ns
   hold at ff, shift                   0           +0.043 ns       +0.101 ns
   port skew in shift at ss            1.5 ns      1.176 ns        1.172 ns
   port skew of clk_main in func       0.5 ns      0.197 ns        0.197 ns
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
   throughput, events per cycle        4           4.0             4.0
   static drop                         3%          0.055%          0.055%
   power at tt (estimate)                          141.7 mW        141.7 mW
   cells synthesized                               46,634          46,688
   cells placed                        74,000      55,440          55,535
   outline, core (um)                  1.5:1       3,261.86 x      unchanged
                                                   2,176.00
   signal wires on met5                none        none            none
   DRC markers, LVS                    clean       0, matched      0, matched
   scan chains, longest                            506             508
   ==================================  ==========  ==============  ==============

6. What failed or was not checked
=================================

Nothing failed in run 17. The items below stand as weaknesses or were not
checked.

The ECO's detailed routing stopped three times on reset pins of lane 15 without
access points (DRT-1231), as in run 16, each time on a cell that the patch did
not touch, and each stop cost a session of pin access, four to six minutes at
twelve threads. A probe outside the flow on run 17's placed patch found the two
stopping cells, g_lane[15].u_lane.dither_history_2[2]_reg and
g_lane[15].u_node.reply_data[2]_reg, 1,458 um and 929 um from the nearest cell
of the patch, so the stops do not come from new cells placed beside them. Their
cause in the router's pin access on the routed base was not traced further. The ring's
balance chooses its pads from the routed parasitics before the pads are routed,
and its margin to the aim of 0.50 ns (0.444 ns) rests on one layout, since runs
16 and 17 are the same layout. The rd_clk pin and the clk_main to clk_adc
crossing skew are 1 ps worse than release 1.2's, and the clk_main cap keeps 0.08
ns and the rd_clk pin 0.19 ns.

The 420 rerouted nets were counted by the frozen check and not listed one by one
in this run. The bench's drain_status run cannot tell a drain status register
one clk_main cycle late, which the specification's window allows, so three
hand-made mutants of it pass, and no drawn mutant lands in the new logic. The
timing views relate the lane and readout ports to clk_main and carry no OCV
derate, and they stand in signoff/pending as timing_views.
