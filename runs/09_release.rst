=====================================================
Run 09: inverter trunk, gate copies and ECO rounds
=====================================================

1. What ran
===========

``SIGNOFF_RECORD=1 make signoff`` ran with twelve threads in a fresh clone of
commit d777df3, whose build folder started empty, once from synthesis to the
project's own checks without a stop or a resumption. ``make views`` followed on the
same build, and ``make timing_summary`` wrote doc/timing.rst from it.

Two earlier starts have no row of their own. The first, at commit e582a53, was
stopped during synthesis to drop two pending rows of run 07, since the sign-off
command fails a pending row that covers nothing. The second, at commit f389899,
stopped in placement: the new step that moves each ring output register beside its
port buffer found buffers that timing-driven placement had put between the two
(``place: cfg_out_data[0] is not driven by a register through its port buffer``).
Commit d777df3 follows those buffers.

2. Results
==========

The sign-off command ended with ``SIGNOFF FAIL``: 26 checks passed and three
failed, slack, clocks and electrical, each on one small item that the run's own
changes caused. Its lines for the failed items follow.

::

   slack hold/func/ff_n40C_1v95 fail -0.029043 ns (at least 0), u_clock_reset.lane_clk_flop_reg/Q to u_clock_reset.phase[1]_reg/SCD; 4 of 17253 endpoints miss, by 0.06083 ns in all
   slack hold/shift/ff_n40C_1v95 fail -0.029043 ns (at least 0), u_clock_reset.lane_clk_flop_reg/Q to u_clock_reset.phase[1]_reg/SCD; 1 of 25304 endpoints miss, by 0.02904 ns in all
   clocks port_skew/shift/ss_100C_1v60/clk_main fail 1.8407 ns (at most 1.5), u_clock_reset.lane_clk_flop_reg/CLK at 1.32, mean 3.16; 1 of 7992 port registers over
   electrical slew/func/ss_100C_1v60 fail 1 pins over; worst clock_leaf_277/A 1.003 ns (at most 1)

Every other item passed: setup in both modes at every corner (func +2.501 ns at
ss, shift +6.718 ns), hold at ss and tt, the clock-pin slew at typical (146.7 ps
against 150), DRC with 0 markers, LVS, antennas, routing, static drop (0.05%),
power (148.3 mW at the workload, an estimate on the SRAM's typical view),
equivalence with the gate copies, crossings, gate-level simulation, coverage
(98.4% of lines, 98.2% of branches) and mutants (27 of 30, 19 of 20). The run has
55,601 cells at 48.4% utilization.

The project's clock report on sign-off's ss SPEF in the functional mode gave the
lines below. It passes at ff, and every item but the clk_main insertion delay at
ss.

::

   clk_main, all sinks    clk_main      3519    1.254    3.259     3.000  FAIL
   clk_adc flops          clk_adc       3240    2.504    3.115     3.500  PASS
   clk_rd flops           clk_rd          36    2.679    3.112     3.500  PASS
   lane_clk pin           clk_adc_fwd      1    2.395    2.652     3.500  PASS
   rd_clk pin             clk_rd_fwd       1    2.898    3.215     3.500  PASS
   clk_main flops and macro pins        2713    2.782    3.259    0.477     0.600  PASS
   clk_adc flops                        3240    2.767    3.115    0.348     0.600  PASS
   clk_main to clk_adc      5144   -0.263     0.600  PASS
   clk_adc to clk_main      2442    0.287     0.600  PASS
   clk_main to clk_rd        530   -0.320     0.600  PASS
   clk_rd to clk_main        472    0.330     0.600  PASS

The project's own steps of ``make signoff`` ended with ``signoff checks: 4
passed, 4 failed``. The fast-corner clock reports in both modes, the divider-phase,
four-state and scan-flush simulations on the final netlist and the floorplan check
passed. The slow-corner clock reports failed in both modes on the clk_main
insertion delay alone, the arrival summary with them, and the sign-off step with
the command's verdict.

After the run, pending rows for the three failed items were written, and
``signoff run --only slack,clocks,electrical`` on the same build read all three as
OPEN. ``make views`` on the same build passed every view check, with each corner's
model within 0.0732 ns of the netlist and SPEF on outputs (tolerance 0.100 ns)
and equal to it on checks to four decimals, and the altered model seen to fail.

The table below sets run 09 against run 07.

.. table:: Run 07 and run 09

   ==================================  ==================  ==================
   Item                                Run 07              Run 09
   ==================================  ==================  ==================
   clk_main insertion at ss            3.736 ns            3.259 ns
   clk_main skew at ss                 0.894 ns            0.477 ns
   clk_rd flops at ss                  3.554 ns            3.112 ns
   lane_clk pin at ss                  3.517 ns            2.652 ns
   rd_clk pin at ss                    3.895 ns            3.215 ns
   clock-pin slew at tt                151.9 ps, 24 pins   146.7 ps
   pins over 1.0 ns of slew at ss      14                  1 (1.003 ns)
   worst hold                          +0.013 ns at ff     -0.029 ns at ff
   port skew in shift                  1.341 ns            1.841 ns
   func setup at ss                    +2.477 ns           +2.501 ns
   cells                               54,067              55,601
   power                               133.4 mW            148.3 mW
   ==================================  ==================  ==================


3. Causes and fixes
===================

3.1 Clock tree
--------------

Run 07's tree reached its latest clk_main sink through seven clkbuf_16 levels and
the gate. Run 08 tried three structures on run 07's placement, and the flow now
builds the last of them (run 08's record, section 5): a clkinv_16 trunk of four
inversions with a relay for every three spines, each clock gate copied once for
each group of up to eight sinks so that the copy drives its sinks directly, taps
among the copies, free leaves of 16 sinks, and feeds of their own for the ring's
clock mux and the two forwarded-clock flip-flops. The constraints name every copy
of the lane gates and the readout gate in the definitions of clk_adc and clk_rd,
and scripts/clock_report.tcl counts the copies in their gates' domains. The tree
script's lines in this run follow.

::

   cts: 26 gates, 849 ungated clk_main sinks
   cts: 778 clock gate copies
   cts: balance round 0, latest leaf 3.164 ns, earliest 1.917 ns, 370 delay buffers
   cts: balance round 1, latest leaf 3.163 ns, earliest 2.690 ns, 65 delay buffers
   cts: 994 clock buffers

The latest branch before routing was a free tap on the north row at
x = 1,971 um, which drives four leaves over up to 500 um.

3.2 Clock trim in the ECO
-------------------------

The tree balances on global routes, and in run 07 the routed tree came out with
0.89 ns of skew after a balance to 0.25 ns. The ECO's first round now times every
clk_main branch on the routed parasitics at ss and pads each branch more than
0.20 ns ahead of the latest with one clkbuf_16 for each 0.27 ns of its lead, less
0.05 ns (flow/clock_trim.tcl). The latest branch is never padded.

In this run the trim read the routed tree as below and padded 181 of the 214
branches. The latest branch stayed at 3.245 ns, since the trim does not touch it.

::

   clock_trim: 214 branches, latest 3.245 ns, earliest 2.645 ns, 181 padded with 183 buffers

The clock report on the routed database before the ECO (6_route and its ss SPEF,
read in a session of its own while the ECO ran) gave the figures below. The
latest clk_main sink was the clock pin of a page A macro of group 3, under the
free tap clock_tap_330, whose net drives four leaves up to 1 mm north of the row
with 1.003 ns of slew at ss.

::

   clk_main, all sinks    clk_main      3519    1.253    3.245     3.000  FAIL
   clk_adc flops          clk_adc       3240    2.291    2.953     3.500  PASS
   clk_rd flops           clk_rd          36    2.500    2.907     3.500  PASS
   lane_clk pin           clk_adc_fwd      1    2.395    2.652     3.500  PASS
   rd_clk pin             clk_rd_fwd       1    2.898    3.215     3.500  PASS
   clk_main flops and macro pins        2713    2.582    3.245    0.663     0.600  FAIL

3.3 ECO repair rounds
---------------------

In run 07 the ECO judged its slew repair on the SPEF of the routed database
before its own changes, and its rerouting took one port-buffer net from 190 to
221 fF, 1.018 ns at ss. Each ECO round now extracts its own routed result, names
every net over the 0.9 ns target and repairs and routes those again, for up to
three rounds, and a last check names every net it leaves over the target. Buffers
that still drive a net over the target after both repairs of a round are sized up
to buf_12. On run 07's ECO database the rounds left no slew pin over the limit at
sign-off (worst 0.873 ns, at an SRAM address pin). The ECO's lines in this run
follow.

::

   eco: round 1 on 6_route, 5 slew, 5 capacitance, hold slack 0.259 ns
   eco: 11 buffers at SRAM pins
   eco: after legalization, 1 slew, 0 capacitance, hold slack 0.259 ns
   eco: 2 drivers sized up to sky130_fd_sc_hd__buf_12
   eco: after repair, 1 slew, 0 capacitance, hold slack 0.259 ns, 647 nets to route
   eco: round 2 on the routed result, 4 nets over the 0.900 ns slew target
   eco: 1 drivers sized up to sky130_fd_sc_hd__buf_12
   eco: round 3 on the routed result, 3 nets over the 0.900 ns slew target
   eco: 0 drivers sized up to sky130_fd_sc_hd__buf_12
   eco: round 4 on the routed result, clock_tap_330_net over the 0.900 ns slew target, 1.003 ns at clock_leaf_277/A
   eco: round 4 on the routed result, net7074 over the 0.900 ns slew target, 0.937 ns at u_clock_reset.rd_clk_flop_reg/SCE
   eco: round 4 on the routed result, _36052_ over the 0.900 ns slew target, 0.907 ns at _72968_/A1
   eco: round 4, 3 nets left over the slew target after 3 rounds

Of the three nets left, one is a clock net, which repair does not touch, and two
are driven by logic gates, which the sizing step leaves alone, so rounds 2 and 3
changed almost nothing. Each of them still routed the 218 reset nets again, about
15 minutes a round at twelve threads. A round that changes no net should end the
rounds.

3.4 Ring outputs
----------------

Every ring output ran about 1.15 mm from the register ring to its port buffer at
the north edge. Placement now moves each ring output register, with any buffer
that timing-driven placement put after it, beside its port buffer, so that no long
net ends at a ring output port.

::

   place: 17 ring output registers moved beside their port buffers

3.5 Stage timing
----------------

The flow's stage timing after routing and after the ECO extracted in the session
and read func hold misses of up to -0.205 ns at ff that sign-off did not find.
extract_parasitics keeps its result in the database and never annotates the
timer: a probe on run 07's ECO database read 51,589 unannotated drivers after it,
and 370 after reading a SPEF of the same extraction (256 of them SRAM outputs and
tie cells, not traced further). corner_timing.tcl now reads the SPEF that
extract.tcl writes in a session of its own, before the constraints, as sign-off
does. On run 07's ECO database the ff func hold then read +0.013 ns, equal to
sign-off's. The hand-off timing views had the same fault and now read back the
SPEF that their session writes.

3.6 Surviving mutants
---------------------

Run 07's mutant check left five survivors. One of them (survivor 19) was a gap in
the bench, and the other four cannot change any output in functional operation.

Survivor 19 is the reset of a lane's snapshot handshake. The main reset must clear
the lane rate snapshots (interface specification, Register map, Lane registers),
but every read after a reset took a new snapshot first, so a snapshot left over
from before the reset was never seen. The main_reset run now reads back all four
channels of each lane snapshotted in the previous round, without a new snapshot,
and the reference model clears its snapshots on the main reset, as the
specification says. On a copy of the RTL in which lane 8's snap_armed has no reset
the read returns the old count (``read 0x0006, expected 0x0000``), and the design
passes.

Survivor 11 sticks bit 3 of pipeline_busy at 0 in the gain refusal. A gain access
reaches the main domain's check only after the ring has seen ACQUIRE at 0 and the
reply to that CONTROL write has ended, at least 43 clk_main cycles later, while the
pipelines empty within 28 cycles. Over every gain access of the eleven bench runs
the smallest gap between the last busy pipeline cycle and a gain dispatch was 88
cycles, and the refusal branch stays uncovered.

Survivor 12 inverts the test enable of the drain's core clock gate, which leaves it
open in functional mode. While the drain is idle every register on that clock
reloads its own value, so the extra edges change nothing. A simulation check of
that held over 9,790 to 79,238 idle edges per run.

Survivor 13 loads the gain table's access_write in every cycle but the access
cycle. Each access is a single-cycle request after a cycle with no request, and
the write bit is held from dispatch to reply, so both versions hold the same value
when it is read. A simulation check held over 16 to 219 accesses per table per run.

Survivor 96 removes the ring-reset clear of the held request address. That clear
acts only while the request is low, the address is reloaded on the edge on which
the request rises, and the main domain takes the words only while the request is
high. A simulation check held over 38 to 426 takes per run.

The checks for survivors 11, 12, 13 and 96 ran in throwaway copies of the RTL and
are not part of the bench, and no formal proof was made. The table below gives
each survivor with its answer.

.. table:: Mutant survivors of run 07

   ========  ==================================================  ========================
   Survivor  Mutation                                            Answer
   ========  ==================================================  ========================
   11        ring_bridge.sv:179, pipeline_busy bit 3 stuck at 0  reason, survives
   12        clock_gate.sv:13, drain gate test enable inverted   reason, survives
   13        gain_table.sv:83, ring_request inverted             reason, survives
   19        lane.sv:190, lane 8 snap_armed never reset          caught by main_reset
   96        register_ring.sv:505, !main_request stuck at 0      reason, survives
   ========  ==================================================  ========================

The sign-off command's mutant check in this run caught 27 of 30 mutants and 19 of
20 control mutants; survivors 11, 12, 13 and 96 of the draw remain, with the
reasons above.

4. What failed or was not checked
=================================

The forwarded-clock flip-flops' own feed (section 3.1) brought the lane_clk pin
to 2.65 ns and the rd_clk pin to 3.22 ns at ss, under their cap of 3.5, but it
clocks the lane_clk flip-flop 1.3 ns at ss before the mean of the other
registers. That caused two of the three failed checks: hold at ff on its scan
path into the phase register, where the ECO repairs hold at ss in func only, and
the port skew in shift, where the flip-flop sits on a scan chain. Two delay
buffers on that feed would keep the pin under 3.5 ns and meet the port skew
limit; that was not built.

The third failure is the net of the free tap clock_tap_330, which stands on the
north row and drives four leaves up to 1 mm north of it. Its slew reached
1.003 ns at ss, and the same branch is the latest clk_main sink. Taps among their
leaves, as the gate copies' taps stand, were tried in run 08 (trial G) without a
gain on global routes, and were not built.

The clk_main insertion delay misses its cap by 0.26 ns. The tree script's
estimate was 3.16 ns, and sign-off read 3.26 ns after the ECO's trim, which
does not touch the latest branch. Three structures were tried (run 08), and the
miss stands in signoff/pending with its figure and cause.

The ECO's rounds 2 and 3 changed nothing that mattered and cost about 30 minutes
(section 3.3).

The sign-off command with ``--release`` ran later on this build, from the clone
of d777df3, with four cores and its own output folder (``signoff run
signoff/tcspc_backend.toml --release -j 4``), in 50 minutes. Its verdict was the
same as the run's own, with the record and goal checks passing as well.

::

   SIGNOFF FAIL tcspc_backend (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The clock-pin slew at typical, 146.7 ps, passes the limit of 150 ps but not the
135 ps that the tree aimed at.
