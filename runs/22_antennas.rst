=====================================================
Run 22: antenna ratios of the GDS and the diode's gate
=====================================================

1. Purpose
==========

A measurement of the GDS of commit f71a44a, built from a clean checkout, with the
metal and gates inside the cells and macros, found 35 nets whose side area ratio
on one metal layer is above the technology LEF's limit, while the flow's
check_antennas and the sign-off command's antenna check found none. The worst
were the D and SCD pins of the ring's cfg_out_data registers on met4, at ratios
near 10,000 against limits of 5,582 and 5,938. Run 22 finds the cause, mends the
flow, adds an own check that measures the GDS, and rebuilds the layout.

Two builds ran side by side in fresh clones on 2026-12-30. Build A rebuilt commit
f71a44a with ``THREADS=8 make finish`` from 01:51 to 05:14, as the layout on which
the own check is seen to fail. Build B built commit 81be4c9, with the mend, with
``THREADS=6 make finish`` from 02:01 to 07:44. The own check was then mended
(commit 3362286) and run again on both GDS files, and the sign-off command ran
on build B. Both builds were on a machine that has since been replaced, so their
databases and reports are gone, and the figures below are those read from the
logs and reports at the time.

2. Cause
========

The kit's cell LEF gives the pin of the diode cell sky130_fd_sc_hd__diode_2 a gate
area of 0.4347 um2, equal to its diffusion. OpenROAD's checker adds a diode's gate
area to the gate area of the pins that it protects, so each diode seemed to lower
a net's ratio as a gate of 0.43 um2 would, as well as raise its limit. The GDS
has no gate in the diode, and there a diode only raises the limit, by about 174
for each diode on metal layers. The measured limits fit this. A limit of 5,582 on
met4 follows from 7.45 um2 of joined diffusion, about sixteen diodes and a driver,
which the router's check read as more than 7 um2 of gate against the flop's 0.159.

The SRAM's LEF states no antenna values, and its run-time copy already gave each
input pin a gate area of 0.06 um2. Every input pin of the cell LEF has a gate area.

3. Mend
=======

The floorplan stage now writes both LEF copies with one procedure. An input pin
without a gate area gets 0.06 um2, and the pins of antenna cells (class CORE
ANTENNACELL) lose theirs. The cells' copy differs from the kit's in that one line.
The floorplan log reads as below.

::

   copy_lef_antennas: sky130_sram_2kbyte_1rw1r_32x512_8.lef, 59 gate areas added, 0 diode gate areas dropped
   copy_lef_antennas: sky130_fd_sc_hd.lef, 0 gate areas added, 1 diode gate areas dropped

The database then holds the diode without a gate, so the flow's repair and the
sign-off command's antenna check, which reads the database, judge a diode as the
GDS has it.

scripts/check_antennas_gds.py measures the GDS with KLayout. For each metal layer
it extracts the nets joined by that layer and those beneath it, so that a driver
or diode counts only once a layer at or below the judged one joins it. Gates are
poly over diffusion, joined diffusion is diffusion outside poly with a contact,
and the side area is the perimeter of the layer's shapes on the net times the
LEF's thickness. The limit is the LEF's piecewise-linear ratio at the joined
diffusion, and cut layers are judged by area the same way.

The check's first form declared each layer's joins to the layers beside it in the
stack but not each layer's join within itself. Two touching shapes of one layer
then stayed apart unless contacts joined each of them to a common shape, and
KLayout's extraction cuts a polygon of many points into such pieces. In the
kit's a22o_1 the pMOS gates of two inputs were left off their pins, and on build
A that form reported 584 shapes over the limit, 526 of them with no diffusion
joined. Among them was a 447 um met3 run of net9463 that seemed to reach its
driver only through met4. Commit 3362286 joins every conductor layer within
itself. Its small cases in tests/antenna_gds now include a poly gate drawn as
one polygon of 28 points under a 1,000 um met4 wire, which must fail, and a
diode joined by a bent li1 shape of 28 points, which must pass. The check's
first form passes the first and fails the second, and the mended check judges
both as expected. The cases also fail on a straight 1,000 um met4 wire (ratio
21,359 against 400), on a diode joined only through met5 (2,159 against 400 on
met4) and on an expression that KLayout cannot evaluate, and pass a 100 um wire
with a diode joined on met1.

4. Results
==========

The table below compares the two builds' antenna figures as the flow logged them.
Build B's detailed routing needs more rounds, since a diode now protects less.

.. table:: Antenna repair of builds A and B

   ==========================================  ================  ================
   Figure                                      Build A           Build B
   ==========================================  ================  ================
   diodes inserted on the global routes        3,581             6,058
   jumpers inserted on the global routes       516               534
   nets after detailed routing, three rounds   115, 2, 0         118, 13, 3
   nets in the ECO routes' rounds              2, 1, 0 and 0     3, 1, 1
   check_antennas at finish                    0                 0
   own GDS check, shapes over the limit        49                0
   ==========================================  ================  ================

The mended check took 16 minutes on build A's GDS and found 49 shapes over the
limit, 10 on met3 and 39 on met4. It names each of the twelve nets that the
first measurement gave by name, at ratios within 1.6% of that measurement's and
against the same limits, as the table below shows. The first measurement's other
23 nets were not at hand, so the two lists were not compared beyond these. The
report labels a shape with every DEF net whose shapes' bounding boxes hold it, so
some rows name several nets, and the count of nets behind the 49 shapes was not
taken. The check names no shape of net9463 on build A.

.. table:: Build A, the first measurement's named nets against the mended check

   ========  ==========================================  =====  ===========  ===========  =======
   Net       Pin                                         Layer  First        Own check    Limit
   ========  ==========================================  =====  ===========  ===========  =======
   net264    g_lane[1].u_lane.slot_phase[0]_reg/D        met3   6,144        6,131        3,130
   net10145  u_register_ring.cfg_out_data[14]_reg/D      met4   10,221       10,208       5,582
   net9571   place9570/A                                 met4   5,723        5,715        3,130
   net10127  u_register_ring.cfg_out_data[8]_reg/D       met4   10,184       10,170       5,582
   net10138  u_register_ring.cfg_out_data[6]_reg/D       met4   10,229       10,215       5,938
   net10122  u_register_ring.cfg_out_data[15]_reg/D      met4   9,880        9,853        5,938
   net10163  a cfg_out_data D or SCD pin                 met4   9,356        9,331        5,582
   net10151  a cfg_out_data D or SCD pin                 met4   9,350        9,338        5,582
   net10156  a cfg_out_data D or SCD pin                 met4   9,274        9,261        5,582
   net10153  a cfg_out_data D or SCD pin                 met4   8,920        8,907        5,582
   net11892  u_register_ring.window_start[18]_reg/SCD    met4   7,603        7,541        5,582
   net12081  u_drain.entry_data[29]_reg/SCD              met3   4,034        3,972        2,774
   ========  ==========================================  =====  ===========  ===========  =======

Build B's finish stage reported 61,318 cells without taps, fill and decaps,
539,845 um2 of cell area, 2,845,385 um2 of macro area, 47.69% utilization, no
detailed-route violation and no antenna net by check_antennas. The mended own
check on its GDS took 21 minutes at eight threads and ended with no shape over
the limit.

The sign-off command then ran on build B in the clone of commit 3362286, where
make reran no stage, and ended as below. The lock item did not apply because the
clone's folder had no locked limits beside it.

::

   SIGNOFF PASS tcspc_backend: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its figures were a setup slack of +1.53 ns, a hold slack of +0.098 ns, 141.79 mW,
47,496 synthesized cells, 2,888,400 um of wire and 46,694 timed endpoints with 21
exceptions. DRC took 65 minutes.

5. Not done
===========

Of the project's own checks in make signoff on build B, only the clock report in
the functional mode at ss had ended, with a pass, when the machine was replaced.
The other clock reports, the clock arrival check, the simulations on the final
netlist, the floorplan check, the reset path check and the own GDS check within
make signoff had not ended, and the sign-off figures were not recorded in
runs/signoff.csv. Run 23 builds the head's flow again in full for a signed-off
layout. OpenROAD's checker was not probed on its own for a conductor joined to
its driver only through a higher layer, since the mended check names no such net
on either build.
