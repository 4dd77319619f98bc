=====================================================
Run 19: release 1.4 flow, first build from the RTL
=====================================================

1. Purpose
==========

Run 19 is the first build of release 1.4's flow: the RTL with the four metal
revision tie cells, a fixed outline, the spare stage, the repair stage that brings
release 1.3's ring balance and hold repair into the flow, and the routing grid that
keeps off the sdfr* reset pins. It ran as ``THREADS=12 SIGNOFF_RECORD=1 make
signoff`` in a fresh clone. It did not reach sign-off, and release 1.4 is not
signed off.

2. Stages
=========

The first start, at commit 8ccf819, stopped in the tree stage: placement's repair,
now on the correlated layer RC, put three buffers on the 3 mm run to rd_clk, and
the tree's walk from the pin to its register allowed six cells where seven stood.
The walk now allows ten (commit ea81926). The second start stopped nothing before a
probe of release 1.2's base found the cause of the DRT-1231 stops, and the third
start, at commit 709968b, carries the shifted gcell grid. Its route stage stopped
with ODB-0373 when antenna repair gave spare cluster 65's tie net a diode, since the
tie nets were dont_touch. Antenna repair now lifts the mark around itself (commit
f2adbb9), and the run went on from the route stage in the same clone.

The spare stage gave the figures below, from reports/4_spares.txt.

::

   registers                                      7995
   clusters covering the registers                  75
   extra clusters                                    7
   spare cells                                    2050
   spare cell area                               15492 um2
   largest cluster extent                         29.9 um
   farthest full cluster from a register         141.5 um at 768.4, 20.4

The floorplan kept the fixed core of 3,261.86 x 2,176.00 um at 45.95% utilization
of cells and macros. Placement met setup with 3.360 ns of slack on clk_main at ss
on estimates, the tree stage with 2.965 ns, and global routing with 1.569 ns and no
overflow.

3. Routing
==========

Detailed routing did not converge as release 1.2's did. Release 1.2's route fell
from 27,776 violations to 0 in nine iterations. Run 19's fell from 41,200 to 78 by
the ninth and then held between 10 and 57 shorts on met4 to the 64th, and its
three antenna rounds (93, 4 and 1 nets) left 30 in the report. Every one lies at the
east edge of a histogram SRAM, where a signal on met4 runs beside the macro's VGND
ring, as the lines below from reports/6_route_drc.rpt give.

::

   violation type: Short
   	srcs: inst:g_group\[1\].u_bank.u_page_b.u_macro net:net11627
   	bbox = (1587.1600, 1364.9500) - (1587.3000, 1365.2500) on Layer met4
   violation type: Short
   	srcs: net:VGND net:net11627
   	bbox = (1585.4700, 1364.9500) - (1585.7700, 1409.4500) on Layer met4

The cause was not traced. The changes that reach this place are the gcell grid's
origin, moved by 0.23 um, and the correlated layer RC in placement, which changed
the placement. The run was stopped in the route stage, so the ECO, repair, finish
and sign-off stages of release 1.4 did not run, and no figure of release 1.4 beyond
those above exists.

4. Unchecked
============

The metal revision cells came through placement (the stage checks them), but no
layout of release 1.4 was simulated or signed off. The ring balance and hold
repair of the new repair stage, the rd_clk and crossing figures, and whether the
shifted grid mends the DRT-1231 stops in a later ECO all wait for a routed layout.
