==================================================
Run 06: constraints after parasitics, ECO in chain
==================================================

1. What ran
===========

``SIGNOFF_RECORD=1 make signoff`` ran with eight threads in a fresh clone of
commit 650c161, whose build folder started empty. It ran once, from synthesis
to the project's own checks, without a stop or a resumption, in 1 h 30 min.
Two earlier clones of the same work were stopped by hand during placement and
the tree, when a trial of the ECO stage showed that its retry could not read
the stopped router's pin names (commit 6540d28) and then that routing again in
the stopped session stalls (commit 650c161). They reached no result and have no
row of their own.

2. Causes and fixes
===================

2.1 Port budgets read before the parasitics
-------------------------------------------

Every port budget counts from the registers' mean clock arrival, and the
sign-off SDC helper picks the reference register from the arrivals at the time
the constraints are read. The flow's sessions read the constraints before any
parasitics existed, so the reference was chosen on ideal wires. In run 05's hold
repair for shift at ss the reference came out as a ring register at 4.787 ns,
while sign-off took a bank register at 3.26 ns. The repair therefore saw the
scan inputs 1.5 ns later than sign-off did, and sign-off found the hold misses
from scan_in into the ring that the flow had passed:

::

   Startpoint: scan_in[3] (input port clocked by clk_main)
   Endpoint: g_lane[3].u_node.channel_low_limit[44]_reg
                    0.0000    3.2625 v input external delay
                                       -0.4713   slack (VIOLATED)

Each session now builds or reads its parasitics first and reads the constraints
after them: the hold rounds, the tree's balance and repair, the repair on global
routes, the ECO, the stage timing and the hand-off views. The hold round in
shift at ss then inserted 308 buffers where run 05's inserted 242.

2.2 scan_out enable
-------------------

The scan_out gates took scan_en from the last flop's SCE net, which repair had
made the thirteenth level of the enable's buffer tree, and run 05 missed the
shift output budget by 3.865 ns. A buffer of its own at the scan_en port now
drives the sixteen gates, and the flow's shift setup at ss after the tree went
from -2.754 ns to +6.641 ns.

2.3 Repair on global routes
---------------------------

After a repair to the slew limit itself, run 05's extracted slews reached
1.59 ns against 1.0 ns on 153 nets, most of them driven by placement's repair
buffers. The repair on global routes now aims 25% below the slew limit and 20%
below the capacitance limit. It found 1,920 slew and 112 capacitance
violations, resized 1,797 cells and inserted 948 buffers, and the routed
database went into the ECO with 33 slew and 2 capacitance violations at ss
where run 05's had 876 and 6.

2.4 ECO routing
---------------

In run 05 and in a trial on its routed database, the ECO's detailed route
stopped on a pin without access point (DRT-1231) on the reset pins of two scan
flops that the ECO had not touched. The router's error carries only the code,
so the retry now reads the pin names from the router's own output. Routing
again in the stopped session stalled: at 1,932 violations in run 05 after every
signal wire was destroyed, and at 3,955 in the trial after only the stopped
cells' nets were, with every later iteration taking no time. The same database,
saved and routed in a new session, fell from 4,193 violations to none in five
iterations. The ECO now ends with the placed database, and eco_route.tcl routes
it; on DRT-1231 it strips that pin's nets, saves and exits, and the Makefile
runs it again. A first attempt to prevent the stop by routing the nets of every
cell that abuts a changed cell (1,816 nets) did not prevent it and was dropped.

3. Stages
=========

The floorplan was that of run 05. Placement met setup at ss with ideal clocks by
3.90 ns. The tree placed 802 clock buffers, and its balance read the latest leaf
at 3.68 ns and the earliest at 2.66 ns before padding, 3.72 and 3.47 ns after
112 delay buffers. Hold repair added 179 buffers in func at ff, none at tt, 308
in shift at ss and 168 in shift at ff.

Global routing had no overflow, with met1 at 17.7%, met2 at 17.1%, met3 at 11.8%
and met4 at 6.6%. Detailed routing ended with no violation, and the antenna
checks after it found 72, 4 and 1 nets in three rounds.

The ECO's own lines follow.

::

   eco: before, 33 slew, 2 capacitance, hold slack 0.193 ns
   eco: 2 buffers at SRAM outputs
   eco: after repair, 1 slew, 0 capacitance, hold slack 0.193 ns, 44 nets to route
   eco_route: stopped at u_ring_bridge.gain_half_reg/RESET_B, its cell's nets lose their wires
   eco_route: retry
   eco_route: stopped at g_lane\[6\].u_lane.lane_dither\[4\]_reg/RESET_B, its cell's nets lose their wires
   eco_route: stopped at g_lane\[8\].u_lane.shadow_low_limit\[33\]_reg/RESET_B, its cell's nets lose their wires
   eco_route: retry
   eco_route: antenna round 0, 0 nets

The third session routed clean from 512 violations in four iterations. Finish
took the ECO's database: 54,001 cells without taps and fill, no detailed-route
violation and no antenna violation.

4. Sign-off
===========

The sign-off command ended as below, in 1,546 s.

::

   FAIL  slack        45 of 46 items passed, 223 s
   OPEN  electrical   13 of 19 items passed, 221 s
   OPEN  clocks       17 of 19 items passed, 343 s
   SIGNOFF FAIL tcspc_backend (not signed off): 26 passed; failed: slack; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every setup, hold, recovery, removal, pulse-width and period item passed in
both modes at all three corners. The slack check failed on its pending item
alone: "nothing fails under the pending row tcspc_backend:slack: remove the
row". The row stood for run 05's misses and was removed after this run.

The table below sets run 06 beside run 05, all from the sign-off command.

.. table:: Sign-off figures

   ================================  ==========  ==========
   Figure                            Run 05      Run 06
   ================================  ==========  ==========
   setup slack, func at ss           +2.628 ns   +2.712 ns
   hold slack, func, worst corner    +0.036 ns   +0.014 ns
   setup slack, shift at ss          -3.865 ns   +6.658 ns
   hold slack, shift, worst corner   -0.471 ns   +0.014 ns
   slew over the limit at ss         876 pins    3 pins
   capacitance over the limit, ss    6 pins      1 pin
   clock-pin slew at tt              172 ps      173 ps
   clock pins over 150 ps at tt      172         92
   port skew in shift                1.617 ns    1.334 ns
   power                             130.8 mW    131.9 mW
   utilization                       47.9%       48.0%
   placed cells                      53,870      54,001
   ================================  ==========  ==========

The electrical misses are one net. The ECO's repair put a clkbuf_1 (wire8731)
on the run from placement buffer place5555 to the port buffer of cfg_out_data[8],
and legalization moved it 270 um down the column channel between two page B
macros, the limit of 100 rows, so that it drove 865 um of wire: 125.2 fF against
81.5 fF, and 2.30 ns of slew at ss at the port buffer. The clock-pin slew misses
are on four leaves of 24 sinks each whose sinks spread over about 200 um, among
them the serializer registers of groups 0 and 1.

5. The project's own checks
===========================

The project's checks ended as below.

::

   FAIL  clock_func_slow
   PASS  clock_func_fast
   FAIL  clock_shift_slow
   PASS  clock_shift_fast
   FAIL  clock_arrival
   PASS  sim_checks
   PASS  check_floorplan

The clock report at ss read the lines below.

::

   clk_main, all sinks    clk_main      2741    1.426    3.632     3.000  FAIL
   clk_adc flops          clk_adc       3240    2.803    3.413     3.500  PASS
   clk_rd flops           clk_rd          36    3.002    3.333     3.500  PASS
   lane_clk pin           clk_adc_fwd      1    3.148    3.481     3.500  PASS
   rd_clk pin             clk_rd_fwd       1    3.500    3.872     3.500  FAIL
   clk_main flops and macro pins        2713    2.788    3.632    0.844     0.600  FAIL
   clk_adc flops                        3240    3.098    3.413    0.315     0.600  PASS
   clk_main to clk_adc      5144   -0.257     0.600  PASS
   clk_main to clk_rd        530   -0.321     0.600  PASS

The fast corner passes every clock item, and the floorplan check, now able to
read routed wires, passed all its items. The arrival summary fails because it
carries the slow reports' misses.

6. Unchecked and open
=====================

The flow's own stage timing after routing reads hold misses of up to 0.123 ns
at ff, among them paths from scan_in in func, that sign-off does not find; the
cause of the difference was not traced. The flow's extraction of the ECO
database gave no wire capacitance to net8730 and net5555, two nets that the ECO
routed and that carry the slew miss, although both have wires in the database;
only those two nets were examined. The flow's reports after the ECO therefore
did not show that miss. clk_main insertion delay (3.632 ns
against 3.0) and skew (0.844 ns against 0.6) and the rd_clk pin (3.872 ns
against 3.5) stay over the specification's caps at ss. The hand-off views were
not built in this run.
