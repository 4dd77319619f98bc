=====================================================
Run 08: clock tree structures on run 07's placement
=====================================================

1. What ran
===========

Each trial of run 08 ran the tree script flow/cts.tcl alone, with four threads, on
run 07's placed database (4_place.odb of the clone of commit 4c9e24b), in a
clone of its own with the script and the settings of the trial. The tree script
times its branches on global routes with each layer's own resistance and the
constraints' 5% late derate at ss, and the figures below are its balance lines,
its branch report and path reports of the finished tree, read in a session of
their own that routes the tree again. No trial was routed in detail, apart from
the trial route of section 5. Run 07's own tree, built the same way, read 3.717 ns
before its balance and 3.731 ns after, and the sign-off extraction of the routed
tree read 3.736 ns, 0.04 ns below the estimate.

2. Cause
========

Run 07's record (section 6) traced the latest clk_main sink through seven clkbuf_16
levels and the gate: port 0.14 ns, root 0.53, relay 0.71, spine 0.55, two balance
pads 0.49, gate 0.43, tap 0.46 and leaf 0.46. Each clkbuf_16 level costs 0.42 to
0.71 ns at ss because it drives 0.10 to 0.31 pF, and a clkbuf_16's first stage
alone takes about 0.2 ns. The kit's ss tables give the figures below at 0.2 ns of
input slew.

::

   cell        input pF   delay at 0.12 pF   delay at 0.20 pF   (rise, ns)
   clkbuf_16   0.0075     0.398              0.484
   buf_16      0.0133     0.341              0.425
   clkinv_16   0.0383     0.203              0.258
   sdlclkp_4   0.0040     0.727              0.976

An inverter stage takes half the delay of a clkbuf_16 on the same load, at five
times the input load. Below the gate, the gate, its tap and its leaf spend 1.35 ns
where one cell could drive a small group of sinks directly: an sdlclkp_4 loaded
with 35 fF takes about 0.45 ns. These two facts set the three structures tried.

3. Structures tried
===================

The trials are listed below in the order they ran. Each structure changes what the
tree is built of, not a single setting. Trials A, B and E are the three structures;
C, D, F, G and H refine them.

A. Inverter trunk. The root, relay and spine levels are clkinv_16 inverters behind
one inverter at the pin, four inversions to every branch input; gate, tap, leaf and
pads stay clkbuf_16.

B. Gate copies as leaves. On top of A, each clock gate is copied once for each
group of up to eight sinks within 80 um, the copy drives its group directly, and
up to eight copies hang on a clkbuf_16 tap on the row. Free sinks keep a tap and a
leaf, without the pad that stood for the gate. 778 copies were made.

C. On top of B, one relay for every three spines of the east half, and free taps
over 500 um in place of 900. Its balance diverged: its pads, stacked at their taps,
crowded the global routes, and the latest leaf rose from 3.172 to 3.658 ns.

D. On top of C, the pads are legalized before each new estimate, and the pad step is
0.27 ns, the delay that the first pad of a chain showed in trial B.

E. Trunk loads split. On top of D, both halves of each row get a root and a relay
for every three spines, the ring's clock mux gets a feed of its own (in trial D it
hung on the west root and loaded it with 0.40 pF), and each tap takes up to six
copies within 300 um.

F. On top of E, each gate's taps stand among their copies, off the row, so that
the spine drives the drop.

G. On top of F, relays for every two spines and free taps off the row.

H. F with free leaves of 16 sinks and the forwarded-clock flip-flops fed from their
half row's root by a relay of their own and an inverter beside them.

The table below gives the tree script's lines for each trial.

.. table:: Tree trials on run 07's placement

   =====  ===================  ===================  ============  =============
   Trial  Latest before        After balance,       Clock cells   Gate copies
          balance (ns)         latest, earliest
   =====  ===================  ===================  ============  =============
   07     3.717                3.731, 3.479         938           0
   A      3.515                3.615, 3.285         994           0
   B      3.110                3.110, 2.875         720           778
   C      3.172                3.658, 2.921         1117          778
   D      3.172                3.149, 2.764         770           778
   E      2.991                3.180, 2.599         1047          778
   F      2.945                2.924, 2.567         817           778
   G      2.939                2.951, 2.573         822           778
   H      3.116                3.171, 2.690         not read      778
   =====  ===================  ===================  ============  =============

The clock cells are the tree's buffers and inverters without the gate copies. The
earliest figure is the earliest branch after the balance.

4. Where the time goes
======================

Trial F's latest clk_main sink, a bank 3 register at the east end of the north
row, reads as below on its global routes at ss.

::

   Fanout      Cap     Slew    Delay     Time   Description
        1    0.045    0.210    0.163    0.163 ^ clk_main (in)
        5    0.185    0.208    0.275    0.439 v clock_port_root_505/Y (sky130_fd_sc_hd__clkinv_16)
        3    0.424    0.415    0.396    0.835 ^ clock_root_526/Y (sky130_fd_sc_hd__clkinv_16)
        2    0.402    0.447    0.567    1.402 v clock_relay_529/Y (sky130_fd_sc_hd__clkinv_16)
        6    0.312    0.334    0.589    1.991 ^ clock_spine_521/Y (sky130_fd_sc_hd__clkinv_16)
        6    0.068    0.133    0.454    2.445 ^ clock_tap_115/X (sky130_fd_sc_hd__clkbuf_16)
        8    0.034    0.190    0.450    2.894 ^ g_group[3].u_bank.u_clock_gate.u_cell_copy_25/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                      0.190    0.001    2.895 ^ g_group[3].u_bank.write_count[19]_reg/CLK (sky130_fd_sc_hd__sdfxtp_1)

Below the spine the sink now sits two cells deep, 0.90 ns against run 07's
1.35 ns. The trunk spends 1.56 ns from the pin to the far spine's output, 3.2 mm
east, where its inverters drive 0.3 to 0.5 pF each, 38 fF of it for every spine or
relay input. The same tree, built again with other settings that leave the east
trunk alone (trials G and H and the trial route's own build), read 2.95 to
3.17 ns, so the global-route estimate of the latest sink moves by up to 0.25 ns
between builds.

In trial H the rd_clk pin reads 3.09 ns at ss (early 2.79 ns scaled by the late
derate) and the lane_clk pin 2.86 ns, where the flip-flops on a spine with a
clkbuf_16 beside them gave 3.63 ns for rd_clk in trial F.

5. What was kept
================

The flow takes trial H's structure: the inverter trunk, gate copies with their taps
among them, relays for every three spines in both halves, the ring's own feed, free
leaves of 16 sinks and a feed of its own for each forwarded-clock flip-flop. The
ring's leaves keep 24 sinks, with which its skew read 0.51 ns at sign-off in run 07.
The constraints name every copy of the lane gates and the readout gate in the
definitions of clk_adc and clk_rd. Sign-off's equivalence and structure checks,
run on trial B's tree written as the final database, passed with the copies:
7,992 of 7,992 registers' clocks proved equal to the synthesized netlist, and no
latch, loop or fighting driver.

The ECO now trims the tree on the routed parasitics (flow/clock_trim.tcl): each
branch that arrives more than 0.20 ns before the latest gets delay buffers at its
tap, one for each 0.27 ns of its lead less 0.05 ns, and the latest branch gets none.
On trial F's tree, timed on global routes, it found 214 branches between 2.642 and
2.904 ns and padded none.

A trial route of the tree of section 5 without the forwarded-clock feed (make from
the tree stage on run 07's placement, four threads) built its tree at 3.044 ns
before the balance and 3.002 ns after, and routed. Its routed database was lost:
its stage timing already read the new SPEF input, which its make had not
extracted, and make deleted the database on that error. Run 09 is the first
routed build of the tree.

6. What failed or was not checked
=================================

The clk_main insertion delay is not under its cap with margin: the budget of
the specification, section 10, leaves 0.10 ns, and three of the builds above read
over 3.0 ns before routing. No structure tried brings the far east trunk under
1.5 ns. Neither a third clock row nor non-default rules on the trunk nets were
tried; the rules were left out because the tree then had to pass global routing's
repair with them, which the kit's notes report as a cause of a crash. Moving the
clk_main pin toward the middle of an edge would shorten the trunk, but the
interface specification places it at mid-height of the west edge.

Trials C and E show that the balance can lift the latest leaf by 0.2 to 0.5 ns when
pads crowd the global routes; trial D's legalization before each estimate cured C,
but E still rose from 2.991 to 3.180 ns. The trims of the ECO cannot lower the
latest branch, only the skew.
