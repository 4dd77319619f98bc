=====================================================
Run 14: ring clock root in the ECO
=====================================================

1. What ran
===========

Run 14 is ``SIGNOFF_RECORD=1 make signoff`` with twelve threads in a fresh clone
of commit 3bb4022, whose change from run 13's commit lies in flow/clock_trim.tcl,
an input of the ECO stage alone. Its build folder was a copy of run 13's without
the ECO's and later results, so make found synthesis to routing current by the
content of their inputs and ran the ECO, GDS, the sign-off command and the project's
own checks, from 03:35:44 to 05:23:21. The stages up to routing are run 13's, which
ran from an empty build folder, and the flow repeats exactly at a fixed thread
count (runs 10 to 12), so a fresh build of commit 3bb4022 reaches the same routed
database. That build was not run. ``make views`` ran on the same build with three
threads during the sign-off step.

The ECO wrote its database at 04:03:58 and GDS followed at 04:09:57.

2. Cause
========

Run 13 met the clk_main cap at 2.919 ns and failed one sign-off item, port skew in
shift at ss, 1.58 ns against 1.5, on 72 of the ring's flip-flops. In shift the ring
shifts on clk_main through the ring's clock mux and the ring's own tree, which
ended near 4.5 ns, as in run 12, while the mean register arrival fell with the
clk_main tree from 3.18 ns to 2.95 ns. Run 13's record gives the ring's path. Two
of its levels stand out. The mux2_4 took 0.770 ns to drive the 540 um wire to the
ring's root, which then saw 0.516 ns of slew at its input, and the root, a
clkbuf_16, took 0.863 ns to drive 0.434 pF.

3. Fix
======

The ECO's clock trim now ends with a step on the ring's clock root. A clkinv_16
beside the mux drives the wire to the root, and the root becomes a clkinv_16 of the
same name, which at ss takes about half a clkbuf_16's delay on the same load. The
two inversions keep the clock's sense at the groups below. Both cells sit above
every ring sink, so the ring's skew is unchanged. The step comes after the branch
trim, which therefore reads the routed parasitics of an unchanged trunk, and the
ECO's own legalization and rerouting take in the two cells and their three nets.

Before the run the step was tried on run 13's routed database with placement
estimates. A clkbuf_16 beside the mux alone gained 0.09 ns at the ring's latest
flip-flop, and the feed to the mux rebuilt as one clkbuf_16 from the pin in place
of two clkinv_16 was slower than before, so neither was kept. The two inverters
gained 0.53 ns.

4. Results
==========

The ECO's trim gave run 13's lines, and then the new step.

::

   clock_trim: 214 branches, latest 2.903 ns, earliest 2.212 ns, 151 padded with 169 buffers
   clock_trim: an inverter beside the ring's clock mux, and clock_ring_root_504 an inverter
   eco: round 2, 1 nets left over the slew target, which its repair does not reduce

The ring's path in shift at ss on run 14's sign-off parasitics reads as below, with
the flip-flop of run 13's failure now at 4.190 ns against 4.750 ns.

::

   Fanout      Cap     Slew    Delay     Time   Description
        1    0.041    0.220    0.533    1.391 ^ u_clock_reset.u_clock_mux_ring.u_cell/X (sky130_fd_sc_hd__mux2_4)
        1    0.141    0.169    0.238    1.630 v clock_ring_drive/Y (sky130_fd_sc_hd__clkinv_16)
        4    0.438    0.428    0.385    2.032 ^ clock_ring_root_504/Y (sky130_fd_sc_hd__clkinv_16)
        3    0.250    0.390    0.659    2.743 ^ clock_group_502/X (sky130_fd_sc_hd__clkbuf_16)
        3    0.238    0.372    0.623    3.381 ^ clock_group_496/X (sky130_fd_sc_hd__clkbuf_16)
        4    0.067    0.132    0.431    3.827 ^ clock_tap_482/X (sky130_fd_sc_hd__clkbuf_16)
       24    0.097    0.172    0.354    4.183 ^ clock_leaf_433/X (sky130_fd_sc_hd__clkbuf_16)

The sign-off command ran from 04:10 to 05:12 (3,725 s) and ended as below.

::

   SIGNOFF PASS tcspc_backend: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lines of its narrowest items follow.

::

   clocks port_skew/shift/ss_100C_1v60/clk_main pass 1.1757 ns (at most 1.5), g_lane[14].u_node.out_data[15]_reg/CLK at 3.989, mean 2.813; 0 of 7992 port registers over
   slack hold/func/ff_n40C_1v95 pass 0.032039 ns (at least 0), scan_in[0] to g_lane[0].u_lane.lfsr[10]_reg/SCD
   slack hold/shift/ff_n40C_1v95 pass 0.043093 ns (at least 0), g_lane[0].u_lane.slot_code[3]_reg/Q to g_group[0].u_serializer.held_code[1][3]_reg/SCD
   clocks slew/func/tt_025C_1v80 pass 133.84 ps (at most 150), g_lane[1].u_lane.shadow_low_limit[32]_reg/CLK; 0 of 7992 pins over
   electrical slew/func/ss_100C_1v60 pass 0 pins over; worst g_group[0].u_bank.u_page_b.u_macro/addr0[3] 0.8728 ns (at most 1)
   electrical capacitance/func/ss_100C_1v60 pass 0 pins over; worst u_gain_0.u_sram.u_macro/dout0[19] 24.68 fF (at most 27.56)

Setup at ss was +2.617 ns in func and +6.699 ns in shift. DRC had no marker, LVS
compared 418,599 instances, 52,728 nets and 512 ports and matched, and antennas,
routing, static drop (0.055% on VPWR, 0.051% on VGND), power (141.7 mW at tt, an
estimate on the SRAM's typical view), equivalence, structure, crossings,
gate-level simulation, coverage (98.4% of lines, 98.2% of branches) and mutants
(27 of 30, 19 of 20) passed. The run has 55,440 cells at 48.3% utilization.

The project's own steps of ``make signoff`` ended with ``signoff checks: 8 passed,
0 failed``, and ``make signoff`` exited without error. The clock reports passed in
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
the floorplan check passed. ``make views`` built every view and passed its checks,
with models within 0.0749 ns (ss), 0.0464 ns (tt) and 0.0341 ns (ff) of the
netlist and SPEF timing on outputs.

The table below compares runs 12, 13 and 14 on the items that the clock work moved.

.. table:: Clock items before and after

   ====================================  ==========  ==========  ==========  ==========
   Item                                  Limit       Run 12      Run 13      Run 14
   ====================================  ==========  ==========  ==========  ==========
   clk_main insertion at ss              3.0 ns      3.254       2.919       2.919
   clk_main skew at ss                   0.6 ns      0.542       0.488       0.488
   clk_cfg skew at ss                    0.6 ns      0.480       0.594       0.597
   port skew in shift at ss              1.5 ns      1.373       1.580       1.176
   lane_clk pin at ss                    3.5 ns      3.126       3.226       3.226
   rd_clk pin at ss                      3.5 ns      3.438       3.313       3.313
   hold at ff, func                      0           +0.014      +0.032      +0.032
   clock-pin slew at tt                  150 ps      133.0       133.8       133.8
   sign-off verdict                                  PASS        FAIL        PASS
   own checks passed                                 5 of 8      7 of 8      8 of 8
   ====================================  ==========  ==========  ==========  ==========


5. Not done
===========

Run 14 is not a build from an empty folder. A fresh ``make signoff`` of commit
3bb4022 or later was not run, and the release 1.2 that it would make was not cut.
``signoff run signoff/tcspc_backend.toml --release -j 3`` was started on run
14's build at 05:19, after the sign-off step, and had not ended when this record
was written.

The clk_cfg skew stands at 0.597 ns against 0.6. It rose from 0.480 ns in run 12
to 0.594 ns in run 13, whose only flow change was the clk_main tree of commit
d50db4f, and run 14's change above the ring's sinks did not lower it. Its cause
was not traced. The clk_main cap keeps 0.08 ns and the rd_clk
pin 0.19 ns, short of the 0.2 ns that a budget should hold. Hold at ff is
+0.032 ns in func and +0.043 ns in shift, and the ECO still repairs hold at ss in
func only.
