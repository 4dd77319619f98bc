==============================================
Run 02: first placement and the histogram loop
==============================================

1. Cause
========

The first placement of the full design at ss 1.60 V 100 C with 5% OCV, 10% on the
SRAM, scan flops and ideal clocks missed clk_main setup by 2 ps on 16 endpoints.
Every one was the histogram loop, from the read output of a page through the 3:1
forward select and the 32-bit increment to the write register, 20 logic levels
and about 4.9 ns in the half cycle after the macro's falling edge.

::

   clock          check      wns_ns       tns_ns  violators
   clk_main       setup      -0.002       -0.017         16

The plan's budget had allowed 2.9 ns for the select and the increment; the mapped
incrementer came out as a ripple chain of 3.2 ns before wires.

2. Fix
======

The bank gained a registered read capture after the macro, as the plan permits
when placed timing needs it. The select and the increment now have a full cycle,
and a third forwarding level covers the write that meets a read on the same edge.
The count of lane slot 3 is written at E+15, inside the bound of 16.

The table below compares the two placements at the slow corner.

.. table:: Placement before and after the read capture

   ==================  ================  ================
   Figure              Run 02 before     Run 02 after
   ==================  ================  ================
   clk_main setup      -0.002 ns         +2.291 ns
   clk_adc setup       +0.121 ns         +2.958 ns
   clk_rd setup        +0.610 ns         +3.954 ns
   clk_cfg setup       +0.164 ns         +3.004 ns
   worst hold          +0.320 ns         +0.273 ns
   utilization         47%               47%
   ==================  ================  ================

The other clocks gained as well because the later run also buffered every port
before global placement, which ended a repair loop on the scan_en driver.

3. Unchecked
============

Both runs used ideal clocks and placement parasitics, so the figures leave out the
clock tree and routing. The worst paths after the fix start at scan_en, which the
flow leaves free so that shift paths get hold repair.
