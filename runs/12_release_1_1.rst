=====================================================
Run 12: release 1.1 from a fresh clone
=====================================================

1. What ran
===========

Run 12 is ``SIGNOFF_RECORD=1 make signoff`` with twelve threads in a fresh clone
of commit 2cd10cf, with its build folder linked to a new, empty folder. It ran
once to the end without a stop. ``make views`` ran on the same build with three
threads during the sign-off step, and ``make timing_summary`` with six threads
after the project's own checks. ``signoff run signoff/tcspc_backend.toml
--release -j 3`` ran on the same build with an output folder of its own, from the
end of the sign-off step, beside the project's own checks.

The table below gives the time at which each stage's database was written. The
run started at 19:09:34.

.. table:: Stage times of run 12

   =============  ========  ===========
   Stage          Written   Time (min)
   =============  ========  ===========
   synthesis      19:10:19  0.8
   floorplan      19:10:25  0.1
   power grid     19:10:45  0.3
   placement      19:28:15  17.5
   clock tree     19:35:55  7.7
   routing        20:37:36  61.7
   ECO            21:17:42  40.1
   GDS            21:24:04  6.4
   =============  ========  ===========

The sign-off command ran from 21:24 to 22:30 (3,986 s, DRC the longest at 3,972 s
from its start), and the project's own checks ended at 22:40:53. ``make views``
ran from 21:31:58 to 21:45:05.

2. Repeat of run 11
===================

The stages repeated exactly at the same thread count. Run 12's synthesized and
placed netlists and its routed database equal run 10's, and its clock-tree report
equals run 10's line for line. Run 12's final netlist and final DEF equal run 11's byte for byte, and
its GDS differs from run 11's only in the date of the stream header. The ECO's
lines are run 11's in all three rounds, among them the forwarded-clock pads and
the twelve split gate copies.

::

   clock_trim: u_clock_reset.lane_clk_flop_reg/CLK at 1.901 ns, 1.296 ns ahead of the mean of 7992 registers, 0 delay buffers
   clock_trim: u_clock_reset.rd_clk_flop_reg/CLK at 1.745 ns, 1.452 ns ahead of the mean of 7992 registers, 1 delay buffers
   clock_trim: 12 gate copies added
   eco: after repair, 0 slew, 0 capacitance, hold slack 0.318 ns, 654 nets to route
   eco: after repair, 0 slew, 0 capacitance, hold slack 0.315 ns, 221 nets to route

Run 11's result therefore stands for a fresh clone as well, and run
11's record holds the causes and fixes behind this layout. This record gives the
release run's verdicts and figures.

3. Results
==========

The sign-off command ended with ``SIGNOFF PASS``: 29 checks passed and none
failed, with frozen, rebuilt, levels, faults and record not applicable.

::

   SIGNOFF PASS tcspc_backend: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal run 11's, apart from the RTL simulation's run time. The lines
of its narrowest items follow.

::

   slack hold/func/ff_n40C_1v95 pass 0.014052 ns (at least 0), lane_phase[10] to g_lane[5].u_lane.slot_phase[0]_reg/D
   slack hold/shift/ff_n40C_1v95 pass 0.051173 ns (at least 0), g_group[0].u_bank.copy_2_count[27]_reg/Q to g_group[0].u_bank.write_count[28]_reg/SCD
   clocks port_skew/shift/ss_100C_1v60/clk_main pass 1.3726 ns (at most 1.5), u_clock_reset.lane_clk_flop_reg/CLK at 1.811, mean 3.183; 0 of 7992 port registers over
   clocks slew/func/tt_025C_1v80 pass 132.96 ps (at most 150), u_ring_bridge.result_data[4]_reg/CLK; 0 of 7992 pins over
   electrical slew/func/ss_100C_1v60 pass 0 pins over; worst g_group[0].u_bank.u_page_b.u_macro/addr0[2] 0.8273 ns (at most 1)
   electrical capacitance/func/ss_100C_1v60 pass 0 pins over; worst g_group[3].u_bank.u_page_a.u_macro/dout1[4] 22.91 fF (at most 27.56)

Setup at ss was +2.521 ns in func, on a histogram macro's read data into its
drain register, and +6.691 ns in shift, from scan_en to scan_out[15]. DRC had 0
markers after 236 rules, LVS compared 418,351 instances, 52,916 nets and 512
ports and matched, and antennas, routing, static drop (0.051% on VGND, 0.050% on
VPWR), power (148.0 mW at tt, an estimate on the SRAM's typical view),
equivalence, crossings, gate-level simulation, coverage (98.4% of lines, 98.2%
of branches) and mutants (27 of 30, 19 of 20) passed. The run has 55,848 cells
at 48.5% utilization.

The project's own steps of ``make signoff`` ended with ``signoff checks: 5
passed, 3 failed``, so ``make signoff`` exited with an error. The sign-off step,
the fast-corner clock reports in both modes, the divider-phase, four-state and
scan-flush simulations on the final netlist and the floorplan check passed. The
slow-corner clock reports failed in both modes on the clk_main insertion delay
alone, and the arrival summary with them. Their lines in the functional mode
follow.

::

   clk_main, all sinks    clk_main      3531    1.720    3.254     3.000  FAIL
   clk_adc flops          clk_adc       3240    2.555    3.146     3.500  PASS
   clk_rd flops           clk_rd          36    2.681    3.050     3.500  PASS
   lane_clk pin           clk_adc_fwd      1    2.824    3.126     3.500  PASS
   rd_clk pin             clk_rd_fwd       1    3.100    3.438     3.500  PASS
   clk_main flops and macro pins        2713    2.712    3.254    0.542     0.600  PASS

``make views`` built every view and passed its checks. Each corner's timing model
agreed with the netlist and SPEF timing of the same ports, exactly on setup and
hold and within 0.0704 ns (ss), 0.0438 ns (tt) and 0.0321 ns (ff) on outputs, on
309 of 311 inputs and 181 of 197 outputs. The model shifted by 0.3 ns failed, as
it must.

::

   PASS views slow: tcspc_backend_slow.lib, 309 of 311 inputs and 181 of 197 outputs timed, 1582 values compared, worst difference 0.0000 ns on checks (tolerance 0.020), 0.0704 ns on outputs (tolerance 0.100), 0 failures
   PASS views bad_model: the comparison fails the altered model
   views check: PASS

``make timing_summary`` timed the layout again in OpenSTA from 22:41 to 22:48,
one mode and corner a session on sign-off's parasitics, and wrote doc/timing.rst
from this build. Its worst hold in both modes at ff and its setup at ss are the
sign-off command's figures above.

4. Release verdict
==================

``signoff run signoff/tcspc_backend.toml --release -j 3`` ran on run 12's build
from the clone of 2cd10cf, with its own output folder, from 22:33:42 to 23:43:35.

::

   SIGNOFF PASS tcspc_backend: 30 passed; not applicable: frozen, rebuilt, levels, faults

With ``--release`` the record check ran as well and passed, with the run's figures
within 2% of runs/signoff.csv, which run 12 had written equal to run 11's. The
other 29 checks gave the verdicts of the run's own sign-off step. Release 1.1 is
therefore commit 2cd10cf, signed off by the sign-off command.

The table below sets run 12 against release 1.0 (run 09).

.. table:: Run 09 and run 12

   ==================================  ==============  ==============
   Item                                Run 09          Run 12
   ==================================  ==============  ==============
   sign-off verdict                    FAIL, 3 checks  PASS
   release verdict                     FAIL, 3 checks  PASS
   hold at ff, func                    -0.029 ns       +0.014 ns
   port skew in shift at ss            1.841 ns        1.373 ns
   worst slew at ss                    1.003 ns        0.827 ns
   SRAM output load at ss              24.8 fF         22.9 fF
   clock-pin slew at tt                146.7 ps        133.0 ps
   clk_main insertion at ss            3.259 ns        3.254 ns
   clk_main skew at ss                 0.477 ns        0.542 ns
   lane_clk pin at ss                  2.652 ns        3.126 ns
   rd_clk pin at ss                    3.215 ns        3.438 ns
   func setup at ss                    +2.501 ns       +2.521 ns
   cells                               55,601          55,848
   ==================================  ==============  ==============

5. What failed or was not checked
=================================

``make signoff`` exits with an error, because the project's own clock report
holds the clk_main insertion delay to the specification's cap of 3.0 ns, and run
12 misses it by 0.254 ns at g_group[0].u_bank.copy_1_count[7]_reg, after the
three structures of run 08. The sign-off command does not check this cap. It
stands in signoff/pending as clock_insertion.

Three margins are small. Hold at ff in func is +0.014 ns on a lane input, the
rd_clk pin stands at 3.438 ns against 3.5, and clk_main skew is 0.542 ns against
0.6.

The ECO's rule that ends a round which mends nothing was not exercised, since
round 2 mended both of its nets and round 3 found none. The forwarded-clock pad
limit of 1.30 ns rests on the mean register arrival rising by about 0.13 ns with
the branch pads. That rise was measured on one layout only, since run 12 repeats
run 11 exactly, and there the lane_clk flip-flop's lead of 1.296 ns in the ECO
read 1.373 ns at sign-off against the limit of 1.5 ns. The ECO repairs hold at ss in the
functional mode only, and hold at ff, the narrowest, is only reported.

The timing views relate the lane and readout ports to clk_main and carry no OCV
derate. They stand in signoff/pending as timing_views.
