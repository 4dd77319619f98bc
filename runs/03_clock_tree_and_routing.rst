====================================
Run 03: clock tree, routing and GDS
====================================

1. Cause
========

The tree builder's own tree, tried on the placed design, put the 26 clock gates
on a separate macro-style tree. clk_main flops arrived at 7.0 ns, gate clock pins
at 12.1 ns and clk_adc flops at 13.9 ns at ss, with 2.1 ns of skew, against the
specification's caps of 3.0 and 3.5 ns and its skew of 0.6 ns. This is the failing
case of DR-7.

2. Fix
======

flow/cts.tcl builds the tree by script. Two roots stand at the west pin, the west
one behind a delay buffer so that both halves arrive together. Eight clkbuf_16
spine buffers sit on a row in the gap above the gain row. Each tap on that row has
exactly one cell ahead of it, its clock gate where it has one and a pad buffer
otherwise, so gated and free sinks arrive together, and taps drive clkbuf_16 leaves
of at most 24 sinks. Early branches get delay buffers. The forwarded-clock flops
sit beside their pins on an early branch, and their scan successor hangs behind a
buffer of its own, after the first trial put a hold buffer on that net and rd_clk
at 5.2 ns. The ring's clock mux takes clk_main from a root, which cut the ring's
lateness in shift from 2.7 to 1.2 ns.

The table below compares the latency budget that the specification held at the
time with the placed estimate and the routed, extracted arrival at ss.

.. table:: Clock arrival at ss against the budget

   ==========================  ========  ==========  ========  =====
   Point                       Budget    Placed      Routed    Cap
   ==========================  ========  ==========  ========  =====
   clk_main flops              2.80 ns   3.45 ns     3.51 ns   3.0
   macro clock pins            2.35 ns   3.40 ns     3.40 ns   3.0
   clk_adc flops               2.50 ns   3.49 ns     3.58 ns   3.5
   lane_clk pin                2.50 ns   3.31 ns     3.47 ns   3.5
   rd_clk pin                  3.00 ns   3.41 ns     3.43 ns   3.5
   ==========================  ========  ==========  ========  =====

The root and spine cost 1.6 to 1.85 ns, close to the plan's 2.0 ns. The overrun is
below the spine: the gate, the tap and the leaf cost 1.4 ns against the plan's
0.8 ns, because the sdlclkp_4 gate cannot drive a 1 mm drop to its leaves without a
tap. Routed skew is 0.66 ns on clk_main and 0.64 ns on clk_adc.

Global routing had no overflow (met2 17.6%, met3 11.7%, met4 7.4%). Detailed
routing ended with no violation after 13 iterations and 60 nets over the antenna
ratio. The sign-off command then reported the lines below on that database.

::

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   FAIL  slack        39 of 45 items passed
   FAIL  clocks       16 of 19 items passed

.. table:: Sign-off figures of the routed database

   ==============================  ================
   Figure                          Value
   ==============================  ================
   setup slack, func, ss           +1.097 ns
   hold slack, func, ff            -0.179 ns
   hold slack, shift, ss           -1.078 ns
   power, workload                 131.1 mW
   static drop                     0.05%
   utilization                     47.5%
   placed cells                    52,138
   ==============================  ================

A second run of the timing checks on the same database, after the ring's scan
inputs were bounded again in the functional constraints, removed the functional
hold misses on scan_in. Three scan-path endpoints still miss hold by up to 57 ps
at tt and 45 ps at ff, and the shift-mode misses are unchanged.

The project's clock report, run on the same database with the sign-off run's
extracted parasitics, reads later than the flow's own extraction. The lines below
are from its report at ss, with the fast corner passing every item.

::

   clk_main, all sinks    clk_main      2741    1.359    3.611     3.000  FAIL
   clk_adc flops          clk_adc       3240    2.729    3.907     3.500  FAIL
   lane_clk pin           clk_adc_fwd      1    3.058    3.590     3.500  FAIL
   rd_clk pin             clk_rd_fwd       1    3.058    3.599     3.500  FAIL
   clk_main flops and macro pins        2713    2.870    3.611    0.741     0.600  FAIL
   clk_main to clk_adc      5180   -0.925     0.600  FAIL

3. Unchecked and open
=====================

The ECO stage's only trial added 92 delay buffers to balance the tree and routed
everything again. It cleared the antennas but moved clk_main to 3.05 to 4.59 ns
with 1.54 ns of skew, and the cause is not found, so finish takes the routed
database. The insertion caps, the skew limit, the shift-mode hold between the ring
and the main domain, the slew of the test_mode and scan_en nets and the antenna
nets remain open in signoff/pending. The static drop is fed over every met5 strap,
which shows little; the chip's real feed points are not known to the block.
