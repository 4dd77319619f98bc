=====================================================
Run 18: the ECO's clk_main and divided-clock figures
=====================================================

1. What ran
===========

Release 1.3 meets every limit, but two of its clock figures are worse than
release 1.2's in the third decimal. At ss in the functional mode the rd_clk pin
arrives at 3.314 ns against 3.313 ns, and the clk_main to clk_adc crossing skew
is 0.295 ns against 0.294 ns. The same two figures move by 1 ps at ff. Run 18
traced both to their cause and tried five changes of the ECO stages, none of
which went into the flow.

The probes timed run 15's and run 17's databases outside the flow with
OpenROAD, the func SDC, the ss Liberty and a SPEF. Each trial ran ``make repair``
in a work tree of commit 5bde67e with its own build folder, a copy of run 17's.
Its base and synthesized netlist are therefore run 17's, and only the patch
stage, the repair stage or both ran again. Trial d keeps run 17's patch
database, since its change acts in the repair stage only. Trials a to d used
four threads and trial e twelve. No trial went on to the GDS or to the sign-off command.

Each trial's figures come from scripts/clock_report.tcl in the functional mode
at ss, on the trial's 9_repair database with the flow's own ss extraction of
it. The same report on run 17's 9_repair database and on the base's routed
database (7_eco) gives the sign-off step's figures exactly, 3.314 and 0.295 ns
for run 17 and 3.313 and 0.294 ns for release 1.2, so the trials are compared on
the same footing. The arrivals in this record come from a probe script that
prints the late arrival at each pin of a clock path to 0.01 ps.

2. Cause
========

2.1 rd_clk pin
--------------

The rd_clk pin is driven from u_clock_reset.rd_clk_flop_reg, whose clock comes
down the forward relay clock_forward_relay_522. The table below gives the late
arrivals along that path. The first pin whose arrival moves is the relay's
output, so the change lies in the relay's net.

.. table:: Late arrivals on the rd_clk path at ss (ns)

   =================================  ========  ========  ==========
   Pin                                Run 15    Run 17    Change (ps)
   =================================  ========  ========  ==========
   clock_forward_relay_522/A          0.95678   0.95678   0.00
   clock_forward_relay_522/Y          1.34514   1.34562   0.48
   u_clock_reset.rd_clk_flop_reg/CLK  1.90874   1.90930   0.56
   rd_clk                             3.31323   3.31380   0.57
   =================================  ========  ========  ==========

The relay's net keeps its wires, since its DEF text is the same in both runs.
Its extracted capacitance rose from 337.115 to 337.568 fF. The patch's placed
database, before the patch's routing, extracts at 337.056 fF, so the rise comes
with the patch's routing. Four nets of the new drain status logic,
patch_72401_Y, patch_72404_Y, patch_72485_X and patch_72499_Y, cross the
relay's 607 um met3 run at y = 1102.6 um on met2, between x = 1849 and 1894 um.
The cells that they join lie on both sides of that run. patch_72500 and
patch_72401 sit below it at y = 1093.4 and 1098.9 um, and patch_72404,
patch_72485 and patch_72499 above it at y = 1112.5 to 1126.1 um.

2.2 clk_main to clk_adc crossing skew
-------------------------------------

The worst crossing runs from g_group[0].u_serializer.held_code[1][10]_reg in the
launch to g_lane[2].u_lane.snap_acknowledge_reg in the capture in both runs. The
launch clock pin arrives 1.22 ps later (2.72492 to 2.72614 ns) and the capture
pin 0.04 ps later (2.43086 to 2.43090 ns), so the skew goes from 0.29406 to
0.29524 ns. The launch's leaf clock_leaf_174 and its tap clock_tap_296 account
for the change. The tap's net rose from 94.452 to 95.093 fF, of which 1.79 fF is
new coupling to clock_tap_94_net, a tap net that kept its pins but that the
router moved beside it. The leaf's net rose from 31.975 to 32.018 fF. Both nets
pass through the serializer of group 0, where the repair's ff sessions put
margin hold buffers on the slot_code nets. hold9237, hold9238, hold9240,
hold9243, hold9244 and hold9248 stand 1.0 to 5.8 um from the two nets' wires.
Those buffers mend no failing path. Before the repair, hold at ff in the
functional mode stood at +0.032 ns, and the 23 buffers of that session raise it
to the ECO's margin of 0.10 ns.

3. Trials
=========

The five trials each changed one cause, or both. Trial a scoped the repair's
hold margin. In its hold rounds, repair first mends every failing path, then
holds the base's nets dont_touch and applies the 0.10 ns margin to the patch's
own nets. Trial b kept every new cell 5 um from the clock wires of other nets,
where a fill run within reach allowed it, in both the patch's and the repair's
placement. Trial c combined a and b, and trial d applied b's keep-out in the
repair stage only. Trial e placed each new cell in the fill run that its nets
cross the fewest clock trunks from, a trunk being a clock wire on met3 or met4
of 50 um or more, each crossing weighed as 50 um of distance among the 100
nearest runs.

The table below gives each trial's figures beside those of run 15 and run 17.
The run 15 row is timed on the base's routed database, whose report equals run
15's. Hold is the worst at ff in each mode, from the repair stage's timing
reports, and the last column counts the cells that the repair sessions added.

.. table:: Figures of the trials at ss in the functional mode

   ============  ==========  ==========  ==========  ==========  ==========  ==========  ======
   Database      rd_clk pin  Crossing    clk_cfg     clk_rd      Hold ff     Hold ff     Repair
                 (ns)        skew (ns)   skew (ns)   flops (ns)  func (ns)   shift (ns)  cells
   ============  ==========  ==========  ==========  ==========  ==========  ==========  ======
   run 15        3.31323     0.29406     0.597       2.780       +0.032      +0.043      n/a
   run 17        3.31380     0.29524     0.444       2.780       +0.103      +0.101      34
   trial a       3.31380     0.29406     0.444       2.780       +0.032      +0.043      5
   trial b       3.31660     0.29531     0.444       2.781       +0.102      +0.101      34
   trial c       3.31660     0.29406     0.444       2.781       +0.032      +0.043      5
   trial d       3.31379     0.29541     0.444       2.780       +0.103      +0.101      34
   trial e       3.31380     0.29524     0.444       2.780       +0.103      +0.101      34
   ============  ==========  ==========  ==========  ==========  ==========  ==========  ======

Trial a brings the crossing back to release 1.2's figure to the last digit, and
so does trial c, which confirms the margin buffers as its cause. Both give up the
ff hold margin on the base's paths, which falls back to +0.032 ns in func and
+0.043 ns in shift. That is the narrowest margin of the block, 32 ps against a
crossing skew 305 ps inside its limit, so neither was taken. Trial d kept the
margin and moved 20 of the 23 func ff buffers past the nearest fill run, but the
crossing stayed at 0.295 ns. The buffers still drive the serializer's scan data
pins beside the two clock nets, which no placement of the buffers moves, and
this record did not trace which of their wires now couple.

The keep-out of trials b and c moved 64 of the patch's 67 cells past their
nearest fill run, 28.4 um from their targets on average against 5.3 um in run
17, and the longer nets put 3.4 ps on the rd_clk pin instead of 0.6 ps. They also
took the clk_rd flops' latest arrival from 2.780 to 2.781 ns. Trial e moved patch_72500 above
the relay's run (12.2 um from its target) and left the mean distance at 10.4 um.
After the patch's routing the relay's net extracted at 337.399 fF and the rd_clk
pin at 3.31359 ns, 0.36 ps later than release 1.2's against 0.57 ps in run 17.
Four patch nets still cross the run, and the repair stage's routing took the pin
back to 3.31380 ns. The cone takes inputs from base cells above the run (y =
1120 to 1126 um) and below it (y = 1088 um) and drives
u_frame_control.drain_status_reg below it (y = 1020 um), so no placement of the
cone keeps all its nets on one side of the run.

4. Verdict
==========

No trial went into the flow, and release 1.3 stays as run 17 built it. The
rd_clk pin stays at 3.314 ns and the crossing skew at 0.295 ns at ss, 0.186 ns
and 0.305 ns inside the specification's 3.5 and 0.6 ns. Both stand in
signoff/pending with their cause and best figure, and the README says so.

5. What failed or was not checked
=================================

The trials were timed at ss in the functional mode only. Their ff and shift
figures, their sign-off checks, their GDS and their frozen figures were not
produced. The trials ran at four and twelve threads on a copy of run 17's
build, not from an empty build folder. The cause of the rd_clk shift was read
from the DEF and the SPEF, not from a trial that removes the four crossings
alone. The keep-out of 5 um and trial e's weight of 50 um per crossing were
each set once from the distances in section 2 and not varied. The keep-out also
applied to the ring's three balance buffers, and the clk_cfg skew stayed at
0.444 ns. Why trial e's final rd_clk arrival equals run 17's to the last digit
was not traced. The probe scripts and the trials' changes live outside the
repository, and this record describes them in full in section 3.
