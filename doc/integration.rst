=========================================
TCSPC digital back end: integration notes
=========================================

1. Block
========

The block ``tcspc_backend`` is one flat hard macro in sky130, with the
sky130_fd_sc_hd cells and ten sky130_sram_2kbyte_1rw1r_32x512_8 macros. Its
outline is a rectangle of 3,282.10 x 2,197.76 um with the long side south, and
its core is 3,261.86 x 2,176.00 um, inset by 10.12 um at the west and east
edges and by 10.88 um at the south and north edges. The
block takes one main clock, one asynchronous ring clock and two asynchronous
resets, and forwards two divided clocks to its neighbours. The ports and their
budgets are those of the interface specification, section 2.

The figures of this document come from run 17, ``make signoff`` in a fresh clone
of commit 5e0bdc1 from an empty build folder, whose sign-off verdict was PASS and
whose own checks all passed, and from ``make views`` on the same build. Run 17 is
release 1.3, which is release 1.2 (run 15) with one functional change, STATUS
bit 3, patched into release 1.2's final database. The patch moved no cell and no
pin of release 1.2, so the outline, the pins and the supply straps are release
1.2's. The README gives the targets against runs 15 and 17, and the timing
summary gives run 17's timing by clock and crossing.

2. Pins
=======

The pins sit on the edges that the data flow sets. Horizontal edges carry their
pins on met2 and vertical edges on met3, so that a pin is reached on the layer of
its track. Every pin is a single shape at the outline. A met2 pin is 0.14 um wide
and 0.48 to 0.49 um deep, and a met3 pin is 0.30 um wide and 0.80 um deep.

The table below gives the pins of the abstract by edge, with the span of their
centres along the edge, measured from the south-west corner of the outline. They
are release 1.2's, which run 17 keeps, as the sign-off command's frozen check of
pins and pin order found.

.. table:: Pins by edge and layer (runs 15 and 17)

   ======  ======  =====  ======================================  ======================
   Edge    Layer   Pins   Ports                                   Span of centres (um)
   ======  ======  =====  ======================================  ======================
   west    met3    5      test_mode, scan_en, clk_main, sync,     y 1,095.14 to 1,103.30
                          rst_main_n, from south to north
   west    met3    32     scan_in[15:0], scan_out[15:0]           y 73.78 to 2,123.98
   south   met2    400    lane_valid, lane_channel, lane_phase,   x 204.01 to 3,079.01
                          lane_code, lane_dither
   south   met2    1      lane_clk                                x 1,641.05
   east    met3    36     rd_data, rd_valid, rd_last, rd_ready    y 1,199.18 to 1,268.54
   east    met3    1      rd_clk                                  y 1,270.58
   north   met2    36     clk_cfg, rst_cfg_n, cfg_in_data,        x 1,600.11 to 1,680.61
                          cfg_in_frame, cfg_out_data,
                          cfg_out_frame
   ======  ======  =====  ======================================  ======================

clk_main enters at y 1,099.22 um, at mid-height of the west edge, beside the sync
and reset pins that it times. The lane pins are grouped by lane from west to east
under their quadrant columns, and lane_clk leaves near the middle of the south
edge. The exact position of each pin is in the LEF abstract (section 8).

Signals are routed on met1 to met4 inside the block. The abstract is written with
every occupied layer blocked over the whole outline, met5 included, so a chip
router that reads it routes nothing over the block. The specification leaves met5
between the block's straps to chip routing, and that use needs an abstract with
openings between the met5 straps, which ``make views`` does not write at present.

3. Clocks
=========

3.1 Clock root
--------------

The clock root is the clk_main pin. The block builds its own tree from that pin
on three rows, and derives clk_adc (20 MHz) and clk_rd (40 MHz) in clock gates on
that tree, so no divided clock enters the block. The forwarded clocks lane_clk and
rd_clk leave from flip-flops beside their pins, each clocked from clk_main by a
feed of its own. clk_cfg has a tree of its own from its north pin.

3.2 Insertion delay
-------------------

The specification caps the insertion delay from the clk_main pin at the slow
corner at 3.0 ns to every clk_main sink and at 3.5 ns to every divided-clock sink
and forwarded clock pin, and both neighbours are built to the same root budget.
The chip's clock tree must therefore deliver clk_main to this block's pin with the
same latency as to its neighbours' pins, and the neighbours must allow for this
block's own insertion delay where they time against the forwarded clocks.

The table below gives run 17's latency from the clk_main pin, from
scripts/clock_report.tcl on sign-off's SPEF in the functional mode. The range is
the early arrival of the earliest sink to the late arrival of the latest, and the
mean is the mean late arrival of the clk_main flops, from which the port budgets
count.

.. table:: Insertion delay from the clk_main pin (run 17)

   ==========================  =========================  =========================  =======
   Sinks                       ss range (ns)              ff range (ns)              Cap
   ==========================  =========================  =========================  =======
   clk_main, all sinks         1.727 to 2.919             0.724 to 1.160             3.0
   clk_main flops, mean        2.668                      1.047                      none
   clk_adc flops               2.186 to 2.797             0.850 to 1.096             3.5
   clk_rd flops                2.417 to 2.780             0.939 to 1.081             3.5
   lane_clk pin                2.914 to 3.226             1.081 to 1.197             3.5
   rd_clk pin                  2.990 to 3.314             1.156 to 1.282             3.5
   clk_cfg flops (own pin)     3.185 to 3.967             1.177 to 1.477             none
   ==========================  =========================  =========================  =======

Run 17 meets every cap at both corners. At ss the clk_main cap keeps 0.08 ns, at
a free flip-flop in the bank channel, and the rd_clk pin keeps 0.19 ns.

The forwarded clocks leave the block at 3.23 ns (lane_clk) and 3.31 ns (rd_clk)
after the clk_main edge at ss, 0.56 ns and 0.65 ns after the mean arrival at the
clk_main flops. The lane and readout port budgets of the interface specification
count from the mean clock arrival at the registers of each port, so the front end
and the serializer time their ports on lane_clk and rd_clk as they arrive at
them, with this latency and their own route added.

4. Resets
=========

rst_main_n and rst_cfg_n are active low, asserted asynchronously, and released
through a two-stage synchronizer on their own clock inside the block. They are
independent, and either may be asserted alone in any cycle. The table below gives
their minimum lengths, which are the interface specification's (section 9).

.. table:: Reset lengths

   ===========  ===========================  ========================================
   Reset        Minimum length               Clock that must run during the reset
   ===========  ===========================  ========================================
   rst_main_n   32 clk_main cycles (400 ns)  clk_main
   rst_cfg_n    4 clk_cfg cycles (400 ns)    clk_cfg
   ===========  ===========================  ========================================

At power-up both resets are asserted while both clocks run, for at least the
lengths above after the clocks are stable, and they may be released in either
order. The divided clocks and the forwarded clocks stay low during the main reset
and restart in the same phase after every release. In run 17's divider-phase
simulation on the final netlist they restarted 5 clk_main cycles after each
release of rst_main_n, after resets of 32 to 101 cycles and after scan. The first
ring packet may start 4 clk_cfg cycles after rst_cfg_n is released, and the first
three lane conversions after a main reset are dropped.

5. Test mode and scan
=====================

In scan test, test_mode is 1. Every clock gate is then open, the ring's flip-flops
are clocked by clk_main, every internal reset net is held inactive, and lane_clk
and rd_clk are held low. With scan_en at 1 as well, the 16 chains shift on
clk_main at 20 MHz, each from scan_in[i] to scan_out[i]. No lockup latch is needed,
because every chain shifts on the one clock. scan_out is 0 whenever scan_en is 0.
clk_cfg is not used in test mode, and both resets are held inactive by the tester.
In operation test_mode and scan_en are 0.

The table below gives run 17's chains, traced from the final netlist by the
scan-flush simulation, which shifted all 7,995 flip-flops intact in 1,080 cycles.
A chain marked ring holds the ring's flip-flops, which shift on clk_main in test
mode.

.. table:: Scan chains (run 17)

   =====  ======  =====  =====  ======  =====  =====  ======  =====
   Chain  Domain  Flops  Chain  Domain  Flops  Chain  Domain  Flops
   =====  ======  =====  =====  ======  =====  =====  ======  =====
   0      main    497    6      ring    505    12     main    498
   1      main    498    7      main    497    13     main    498
   2      main    497    8      main    498    14     main    498
   3      ring    505    9      main    498    15     main    498
   4      main    498    10     ring    508
   5      ring    505    11     main    497
   =====  ======  =====  =====  ======  =====  =====  ======  =====

The longest chain has 508 flip-flops, so a load and unload takes 508 shift cycles,
or 25.4 us at 20 MHz.

Release 1.3's ECO added three scan flip-flops, each in the chain of the nearest
flip-flop on its own clock and just ahead of it. The table below gives the two
chains that differ from release 1.2's (run 15), whose scan flush shifted 7,992
flip-flops in 1,076 cycles. The other fourteen chains are as in release 1.2.

.. table:: Scan chains changed by release 1.3's ECO

   =====  ======  ======  ======  ===================================================
   Chain  Domain  Run 15  Run 17  Flip-flops added
   =====  ======  ======  ======  ===================================================
   10     ring    506     508     u_register_ring.u_sync_drain_busy stage_1 and data_out
   13     main    497     498     u_frame_control.drain_status_reg
   =====  ======  ======  ======  ===================================================

6. Supplies
===========

The block has one supply pair, VPWR and VGND, each drawn as 80 horizontal met5
straps of 1.6 um over the whole core, from x 10.12 to 3,271.98 um, at a pitch of
27.2 um, with VPWR and VGND alternating. The straps feed the macros' met4 rings
and, through met4 straps between the macros, the cells' met1 rails. The drop
figures below assume that the chip grid feeds every strap on met5.

The specification limits the static drop to 3% per rail and assumes 6 mW for
each SRAM macro. Run 17's sign-off analysis fed each rail over all 80 of its met5
strap pins as ideal supplies and took each macro's power from its typical Liberty
view at the workload, 10.4 mW, which is above the 6 mW assumed. It found a drop
of 0.051% (0.914 mV) on VGND, at a histogram macro of the east column, and of
0.055% (0.985 mV) on VPWR, at a clock root beside the clk_main pin. The block's
power at the workload was 141.7 mW at tt, of which the macros take 104.4 mW.
Both figures are estimates, because they rest on the SRAM's typical view. The 3% is shared between the block and the chip grid,
whose own drop to the met5 straps adds to the block's figure.

7. SRAM model caveat
====================

The SRAM macro has a Liberty view at tt, 1.80 V, 25 C only. Every corner's timing
reads that view for the ten macros, with a derate of 0.90 early and 1.10 late
against 0.95 and 1.05 for the kit's cells. Every figure of a path that starts or
ends at a macro pin, the clk_main latency to the macro clock pins, the power and
the static drop are therefore estimates. The timing summary marks the slack
figures that rest on this view.

8. Hand-off views
=================

``make views`` writes every hand-off view from the final database into
build/tcspc_backend/views/, after emptying that folder, and then checks them with
scripts/check_views.sh. ``make release`` runs ``make signoff`` and then ``make
views``. None of the views is committed. The table below lists them as the Makefile
and flow/views.tcl name them.

.. table:: Hand-off views

   ===========================================  =================================================
   File under build/tcspc_backend/views         Content
   ===========================================  =================================================
   tcspc_backend.gds                            layout, a copy of final.gds with the kit cells'
                                                and SRAM macros' layouts merged in
   tcspc_backend.lef                            abstract with pins on their edges and layers,
                                                obstructions on met1 to met4 and the supply
                                                straps on met5
   tcspc_backend_slow.lib                       timing view at ss, 1.60 V, 100 C
   tcspc_backend_typical.lib                    timing view at tt, 1.80 V, 25 C
   tcspc_backend_fast.lib                       timing view at ff, 1.95 V, -40 C
   tcspc_backend.v                              netlist without supply pins, with the scan
                                                chains and the clock tree
   tcspc_backend_power.v                        the same netlist with supply pins
   tcspc_backend_slow.spef                      parasitics at ss
   tcspc_backend_typical.spef                   parasitics at tt
   tcspc_backend_fast.spef                      parasitics at ff
   tcspc_backend_func.sdc                       functional constraints as the timer wrote them
   tcspc_backend_shift.sdc                      shift-mode constraints as the timer wrote them
   ===========================================  =================================================

Each timing view and each SPEF is written in a session that holds its corner
alone, so that no view takes another corner's delays, and each timing view is
timed on the SPEF that its session wrote and read back. The SPEF is extracted by
OpenRCX with the kit's rules for its corner. The timing views are written without
the input driving cell, so that a driver at the next level is not counted twice,
and without the constraints' OCV derates, which the chip's own analysis applies.

The model writer keeps no arc on a clock generated inside the block or on an
output port, so the timing views relate the lane and readout ports to clk_main's
rising edge, with the gate and tree delays counted in each arc, and give lane_clk
and rd_clk a clock-to-output arc from clk_main. Which clk_main edge of four (lane)
or two (readout) captures is stated only in the functional constraints view. The
16 scan_out pins, scan_en and test_mode are held constant in the functional mode
and have no arcs. scripts/check_timing_views.tcl compares each corner's model with
the netlist and SPEF timing of the same ports, within 0.020 ns on setup and hold
and 0.100 ns on clock-to-output at 20 fF, and fails on a model that a test shifts
by 0.3 ns.

The views are loaded as follows.

* The layout is read in KLayout or Magic as tcspc_backend.gds, whose top cell is
  ``tcspc_backend``. It holds every kit cell and macro layout, so it streams into
  the chip without further libraries.
* The abstract is read after the kit's technology LEF and cell LEF, with
  ``read_lef tcspc_backend.lef`` in OpenROAD, and placed as a block macro.
* The timing view of each corner is read with ``read_liberty`` in the chip's
  session of that corner. Its cell is ``tcspc_backend`` in a library named
  ``tcspc_backend_slow``, ``tcspc_backend_typical`` or ``tcspc_backend_fast``.
* For a flat timing of the block, the netlist is read with ``read_verilog`` and
  linked against the kit's Liberty of the corner and the SRAM's typical Liberty,
  then the SPEF of the same corner is read with ``read_spef``, and then
  tcspc_backend_func.sdc or tcspc_backend_shift.sdc with ``read_sdc``. The clocks
  are then propagated.

