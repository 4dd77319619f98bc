===================
tcspc_backend: runs
===================

Every run that decided something is listed below, failed ones too, with the stage
it reached. Slacks are at ss 1.60 V 100 C for setup and at the same corner for
hold until the clock tree exists, with 5% OCV and the specification's uncertainty.
Area is the standard-cell and macro area over the core.

.. table:: Runs

   ====  =================================  ===========  ========  ========  ========  ========  =====  ============
   Run   Change                             Stage        WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Utilization
                                                                             (ns)
   ====  =================================  ===========  ========  ========  ========  ========  =====  ============
   01    first synthesis, width 16          synthesis    n/a       n/a       n/a       n/a       n/a    n/a
   01    rate-counter width 12              synthesis    n/a       n/a       n/a       n/a       n/a    n/a
   02    first placement                    placement    -0.002    -0.017    +0.320    n/a       n/a    47%
   02    bank read capture, port buffers    placement    +2.291    0.000     +0.273    0 (est.)  n/a    47%
   03    width 12                           placement    +1.691    0.000     +0.327    n/a       n/a    47%
   03    stock clock tree, trial            tree         n/a       n/a       n/a       n/a       n/a    n/a
   03    designed tree, first routing       route        n/a       n/a       -0.79     n/a       n/a    n/a
   03    designed tree, routed, signed      GDS          +1.097    0.000     -1.078    0         0      47.5%
   03    ECO balancing, trial               ECO          n/a       n/a       n/a       0         n/a    n/a
   04a   south clock row, hold rounds       GDS          +0.863    0.000     -0.427    0         0      47.9%
   04b   ECO stage on 04a, trial            ECO          +0.744    0.000     -0.083    0         n/a    n/a
   05    relays, ECO, make signoff          GDS          -3.865    n/a       -0.471    0         0      47.9%
   06    constraints after parasitics, ECO  GDS          +2.712    n/a       +0.014    0         0      48.0%
   07    second ECO repair, SRAM, resets    GDS          +2.477    n/a       +0.013    0         0      48.0%
   07a   ECO sizes up drivers, trial        GDS          +2.478    n/a       +0.013    n/a       n/a    48.0%
   08    tree structures A to H, trials     tree         n/a       n/a       n/a       n/a       n/a    n/a
   09    inverter trunk, gate copies, ECO   GDS          +2.501    n/a       -0.029    0         0      48.4%
   10    forwarded pads, free taps          GDS          +2.528    n/a       +0.013    0         0      48.5%
   11    ECO clock repair on run 10         GDS          +2.521    n/a       +0.014    0         0      48.5%
   12    release 1.1, fresh clone           GDS          +2.521    n/a       +0.014    0         0      48.5%
   13    bank channel clock row, balance    GDS          +2.617    n/a       +0.032    0         0      48.3%
   14    ECO ring clock root on run 13      GDS          +2.617    n/a       +0.032    0         0      48.3%
   15    release 1.2, fresh clone           GDS          +2.617    n/a       +0.032    0         0      48.3%
   16    DRAIN_BUSY ECO on release 1.2      GDS          +2.595    n/a       +0.101    0         0      48.3%
   17    release 1.3, fresh clone           GDS          +2.595    n/a       +0.101    0         0      48.3%
   18    ECO clock figure trials on 17      ECO          n/a       n/a       n/a       n/a       n/a    n/a
   19    release 1.4 flow, first build      route        n/a       n/a       n/a       30        n/a    n/a
   20    release 1.4 flow, fresh clone      GDS          +1.685    n/a       +0.101    0         0      48.5%
   21    reset defect mends, full flow      GDS          +1.505    n/a       +0.101    0         0      48.55%
   22    rebuild of f71a44a, GDS antennas   GDS          n/a       n/a       n/a       0         n/a    47.60%
   22    LEF copy without diode gate area   GDS          +1.530    n/a       +0.098    0         0      47.69%
   23    antenna mend, full flow            GDS          +1.530    n/a       +0.098    0         0      48.64%
   ====  =================================  ===========  ========  ========  ========  ========  =====  ============

The records are 01_synthesis_sizing.rst, 02_placement_histogram_loop.rst,
03_clock_tree_and_routing.rst, 04_clock_rows_and_eco.rst, 05_make_signoff.rst,
06_eco_in_chain.rst, 07_second_eco_repair.rst, 08_clock_tree_structures.rst,
09_release.rst, 10_forwarded_pads.rst, 11_eco_clock_repair.rst,
12_release_1_1.rst, 13_clock_rows.rst, 14_ring_clock_root.rst,
15_release_1_2.rst, 16_drain_busy_eco.rst, 17_release_1_3.rst,
18_eco_clock_figures.rst, 19_release_1_4_flow.rst, 20_release_1_4_build.rst,
21_reset_defects.rst, 22_antennas.rst and 23_antenna_layout.rst. The rows of runs 03 to 21 that reached GDS or the ECO give the
sign-off command's figures, with setup and hold the worst over both modes and all
corners. The failed first routing of run 03 stopped on output hold at the
forwarded clocks. Run 04b gives only the checks that ran on the ECO's result, and
run 07a only slack, electrical, clocks, routing and antenna. Run 08 built trees on
run 07's placement and timed them on global routes, and its record gives each
trial's latest and earliest branch. Run 05's worst setup is the shift-mode path
from scan_en to the scan outputs. Its functional setup is +2.628 ns and its
functional hold is met. Runs 06 and 07 met every setup and hold item in both modes
at all corners, with the worst hold at ff. Run 09's worst hold is at ff in both
modes, from the lane_clk flip-flop and three lane inputs. Run 11 took run 10's
routed database through a changed ECO, and its stages up to routing are run
10's; it is the first run whose sign-off command ended with SIGNOFF PASS. Run 12
built commit 2cd10cf in a fresh clone from an empty build folder, and its final
netlist and DEF equal run 11's byte for byte. Run 13 built commit d50db4f in the
same way and failed one sign-off item, port skew in shift. Run 14 took run 13's
routed database through a changed ECO, and its stages up to routing are run 13's.
Run 15 built commit ff99d2d, which has the flow of run 14, in a fresh clone from
an empty build folder. Its routed database equals run 13's and its final netlist
and DEF equal run 14's byte for byte. Run 16 patched release 1.3's change into
release 1.2's final database, rebuilt by ``make base`` from commit ff99d2d, in the
working repository from an empty build folder. Run 17 built commit 5e0bdc1, base and
ECO in one run, in a fresh clone from an empty build folder. Its flow is run 16's
with the mends of commits 66c382b and a5c191b, and its databases equal run 16's
byte for byte. Run 18 took copies of run 17's build through five changed ECO
stages, timed at ss in the functional mode only, and none reached the GDS or the
sign-off command. Run 19 built release 1.4's flow in a fresh clone, was mended
twice on the way and stopped in detailed routing with 30 met4 shorts at the
histogram SRAMs' east edges, so it has no timing or sign-off figure. Run 20 built
commit 2b48233 in a fresh clone through sign-off, which failed on electrical (one
net at 1.18 ns of slew) while the own clock report failed on the clk_cfg skew at
ss (0.674 ns). Run 21 built the mends of three reset defects from commit e16262c
in a fresh clone, and its sign-off at commit 9e9cf12, on the same build, ended
with SIGNOFF PASS and every own check passing. Run 22 rebuilt commit f71a44a to
the GDS, on which the own antenna check finds 49 shapes over the limit, and
built the flow with the diode's LEF gate area dropped (build B), whose GDS the
check passed and whose sign-off command ended with SIGNOFF PASS. Its rows give
the finish stage's utilization, and build B's slacks are the sign-off command's.
Run 23 built the same flow from commit 3362286 in a fresh clone from an empty
build folder at twelve threads, and every figure of its route, ECO and finish
stages equals build B's. The sign-off command gives no
total negative slack, so that column reads n/a for runs 05 to 23.
runs/signoff.csv holds the figures of run 23 as the sign-off command recorded
them.

runs/layout.png is drawn by scripts/layout_picture.py from run 23's final.gds.
