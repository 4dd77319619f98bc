====================================================
TCSPC digital back end: implementation specification
====================================================

1. Design
=========

The block ``tcspc_backend`` is implemented flat in sky130 with the
sky130_fd_sc_hd cells and ten sky130_sram_2kbyte_1rw1r_32x512_8 macros. It runs
the event path at 80 MHz on clk_main, the lanes on clk_adc (20 MHz) and the
readout port on clk_rd (40 MHz), both divided from clk_main on the block, and the
register ring on the asynchronous clk_cfg (10 MHz). What is seen at the ports and
in the registers is specified in the interface specification. This document
gives the units, the pipeline, the memories, the clocking, the floorplan, the
budgets and the provision for metal changes that the implementation follows.

The half-cycle SRAM read paths and the gain macros shared by two pipelines would
cross any partition boundary, so the block is one level with no hardened
partition.

2. Units
========

The RTL has one module per file. The units are listed below with their clock and
the flip-flops that a trial synthesis of each unit counted.

.. table:: Units

   =====================  ======  ===========  ======================================================  =========
   Module                 Copies  Clock        Content                                                 Flops
   =====================  ======  ===========  ======================================================  =========
   clock_reset            1       clk_main     phase counter, gate enables, forwarded-clock flops,     about 20
                                               ring clock mux, reset synchronizers with test bypass
   lane                   16      clk_adc      LFSR dither and history, correction ahead of the        234
                                               capture register, four rate counters with snapshots,
                                               channel setting shadows
   frame_control          1       clk_main     sync capture, coarse counter, page, 12-deep history,    175
                                               swap, drain start and status, frame and skip
                                               counters
   serializer             4       clk_main     holding register of four lanes, one event a cycle       124
   correction_pipeline    4       clk_main     segment, gain capture, split multiply, time, fold,      214
                                               window and bin
   gain_table             2       clk_main     macro wrapper, port 0 shared with ring access           small
   histogram_bank         4       clk_main     two pages, read capture, three-deep forwarding,         221
                                               saturating increment, clear sweep
   drain                  1       clk_main,    bank reads, two-entry launch buffer, readout            160
                                  clk_rd       registers
   register_ring          1       clk_cfg      ring entry and exit, global registers, status           194
                                               synchronizers, discard counter, main request
                                               channel
   ring_node              16      clk_cfg      four CHANNEL registers, snapshot handshake              117
   ring_bridge            1       clk_main     main side of the request channel, configuration         small
                                               copies, gain access and main counters
   =====================  ======  ===========  ======================================================  =========

The wrappers clock_gate (sky130_fd_sc_hd__sdlclkp_4), clock_mux
(sky130_fd_sc_hd__mux2_4), synchronizer (two flip-flops) and sram_512x32 (the kit
macro) hold every kit cell and macro that the RTL names, apart from the four tie
cells of the metal revision in the register ring (section 12.1).

The lane count of flip-flops exceeds the plan's 195 by the 52 bits of channel
setting shadows, and the ring's 2,070 exceed the plan's 1,500 by the held words of
the handshakes.

3. Event pipeline
=================

The pipeline never stalls, because each correction pipeline receives exactly one
lane slot per clk_main cycle at peak. Its stages are given below for lane slot k
(0 to 3) of a group, counted in clk_main cycles after the lane capture edge E, the
clk_main edge that starts phase 0. Each row names the register that holds the event
during that cycle.

.. table:: Pipeline stages

   =========  ========================================================================
   Cycle      Register
   =========  ========================================================================
   E          lane capture register (clk_adc): corrected code and kept bit
   E+1        serializer holding register, with the coarse count and page of each
              lane's own conversion (history entry 11 - p for phase flag p)
   E+2+k      serializer output register; segment and gain address follow from it
   E+3+k      lookup stage; the gain macro samples the address at this edge
   E+4+k      gain stage captures the gain and offset after the macro's falling edge
   E+5+k      two partial products of the 12 x 16 multiply
   E+6+k      time T, a 22-bit signed sum of the products, the offset and the coarse
              count
   E+7+k      fold by one laser period, and the in-period flag
   E+8+k      bin register (valid, page, bin), out-of-window count
   E+9+k      bank compare stage; port 1 of the tagged page samples the bin
   E+10+k     read capture register, after the macro's falling edge
   E+11+k     write register: forward select and saturating increment
   E+12+k     port 0 of the tagged page samples the write
   =========  ========================================================================

The count of slot 3 is written at E+15, one cycle inside the bound of 16 that the
sync page swap needs. The registered read capture after the macro adds one stage
and one forwarding level to the plan's pipeline, and moves the 32-bit increment
into a full cycle. The plan's half-cycle path from the macro through the select and
the increment was 3.2 ns short in a trial synthesis at the slow corner, and has
4.2 ns to spare with the capture register.

The bank forwards from its write register (event n-1, highest priority), its first
copy (n-2) and its second copy (n-3), whose write meets the read of event n on the
same macro edge. The compares on {valid, page, bin} are made in the compare stage
and registered, so the read path sees only ready selects. Every stage loads every
cycle with a valid bit, so a dropped slot between two events to one bin leaves no
stale copy.

4. Memories
===========

All ten macros are sky130_sram_2kbyte_1rw1r_32x512_8 (683.10 x 416.54 um),
clocked by clk_main on both ports. Their read data follows the falling edge of the
clock, and their Liberty view is typical only, so every figure that rests on them
is an estimate.

.. table:: Macro use

   ===================  =============================  ====================================  ===========================
   Macros               Content                        Port 0 (read and write)               Port 1 (read)
   ===================  =============================  ====================================  ===========================
   u_gain_0, u_gain_1   channels 0 to 31 and 32 to     quadrant 0 or 2 pipeline read, ring   quadrant 1 or 3 pipeline
                        63, 16 segments each           access while acquisition is off       read
   page A, page B of    512 bins of 32 bits            increment write, clear during a       increment read, drain read
   banks 0 to 3                                        drain, clear sweep
   ===================  =============================  ====================================  ===========================

Bank ports are steered by each event's page tag. If an event and a drain ever met
on one page the event would take the ports, but the 32-cycle start of the drain
rules that out.

5. Clocks
=========

5.1 Clock definitions
---------------------

The clocks are defined in the constraints as the table below gives. clk_adc and
clk_rd are generated clocks of clk_main at the outputs of their clock gates, and
the forwarded clocks are generated clocks on their output ports.

.. table:: Clocks

   ============  ====================================  =========  ===================================
   Clock         Source                                Period     Sinks
   ============  ====================================  =========  ===================================
   clk_main      port clk_main                         12.5 ns    pipelines, banks, macros, drain core
   clk_adc       lane gates, edges 1, 2, 9 of          50 ns      lanes
                 clk_main
   clk_rd        drain readout gate, edges 1, 2, 5     25 ns      readout registers
   clk_cfg       port clk_cfg, asynchronous            100 ns     register ring and nodes
   clk_adc_fwd   port lane_clk, divide by 4            50 ns      lane port budgets
   clk_rd_fwd    port rd_clk, divide by 2              25 ns      readout port budgets
   ============  ====================================  =========  ===================================

5.2 Phase and gates
-------------------

One 2-bit phase counter on the balanced clk_main tree is the only source of
phase. Each lane's clk_adc is clk_main passed by its own sdlclkp gate when the
phase reads 3, and clk_rd is clk_main passed by the drain's gate when the phase
reads 1 or 3. Every flip-flop's clock path therefore holds exactly one gate, and
the divided clocks arrive within a gate delay of clk_main. The serializer load, the
drain launch and the conversion boundary are decoded from the same counter, so none
of them can slip against the divided clocks.

The forwarded clocks come from flip-flops beside the lane_clk and rd_clk pins,
clocked from an early branch of clk_main, which retime the decoded phase. They are
held low in reset by a clocked clear, so a reset never cuts a high phase below one
clk_main cycle, and lane_clk rises only from phase 3, so no short high phase
appears at restart. In a trial simulation clk_rd and rd_clk first rose on the
fourth clk_main edge after rst_main_n was released, and clk_adc and lane_clk on the
sixth, the same after every reset.

5.3 Clock tree
--------------

The clk_main tree is built by script from the west pin on three rows. The middle
row runs through the gap between the gain row and the page B row and serves the
correction pipelines, the drain and the free clk_main flip-flops between the gain
row and the page B row. The north row runs along the middle of the channel between
the page B and page A rows and serves the bank logic in that channel and every
branch north of the page B row. The south row runs halfway between the core's
south edge and the gain macros and serves the lanes and every other branch south
of the gain row. The macros block all four routing layers. In run 03 the drops
from a single row to the lanes ran round the gain macros on met1 and met2, with up
to 2.6 kohm in one drop, and in run 12 the drops from the middle row to the bank
channel ran 500 um round the page B macros, with up to 0.76 ns of slew at a tap
input at ss.

The trunk is built of clkinv_16 inverters, which at ss take about half the delay
of a clkbuf_16 on the same load. One inverter at the pin drives a root for each
half of each row, each root drives one relay for every three spines of its half,
halfway from the pin to them, and each spine drives up to seven taps. Four
inversions bring the clock true to every tap. Below the spine every sink sits two
cells deep. Each clock gate is copied once for each group of up to eight nearby
sinks, and each copy drives its group directly; up to six copies hang on a
clkbuf_16 tap that stands among them. A free sink hangs on a clkbuf_16 leaf of up
to 16 sinks, and up to four leaves on a clkbuf_16 tap that stands among its
leaves, off the row, as the gate taps do. The copies share their
gate's enable and test enable, and the clk_adc and clk_rd definitions name every
copy of their gates.

The tree's branches are balanced on global routes with each layer's own
resistance. A branch that arrives early gets one clkbuf_16 delay buffer for each
0.27 ns of its lead over a target 0.30 ns before the latest unpadded branch. The
target stays below the latest because routed branch arrivals scatter about the
estimate, and in run 12, whose balance padded every branch up to the latest
estimate, a branch with three pads came out latest after routing. After routing, the ECO times every branch on the extracted
routes at ss and pads each branch that arrives more than 0.20 ns before the latest
one, so that the latest branch is never padded. The same step pads a forwarded-clock
flip-flop whose lead over the mean register arrival, read with the late derate
before the round's pads, passes 1.30 ns, and gives a
gate copy whose sinks pass 0.225 ns of slew at ss a second copy for the half of
its sinks farther from it. The forwarded-clock flip-flops sit
beside their pins, each on an inverter fed by a relay of its own from its half
row's root, and the ring's clock mux has a feed of its own two inverters from the
pin. The lane_clk flip-flop has two clkbuf_16 delay buffers ahead of its inverter.
In shift it is an ordinary scan flip-flop, and without them it led the mean
register arrival by 1.84 ns at ss in run 09, against the port skew limit of
1.5 ns.

The ring's tree has leaves of up to 24 sinks, taps within 500 um and two levels
of groups of three taps without a span limit, and it is built without a balance
step. In release 1.2 its sinks spread over 0.597 ns at ss, with the one-flip-flop
leaves beside the north pins earliest and the leaves of the east group latest.
Release 1.3's ECO times every ring sink at ss on the routed parasitics and puts a
clkbuf_2 ahead of the highest tree cell whose sinks all arrive more than 0.45 ns
before the latest sink. One clkbuf_2 adds 0.19 to 0.21 ns there at ss, the
smallest step of the kit's clock cells, and the latest branch is never padded.

6. Resets and modes
===================

Both resets assert asynchronously. Each passes a two-stage synchronizer on its own
clock, and test_mode holds the synchronized net inactive after the last stage, so
the synchronizer flip-flops stay on the scan chains without clearing other
flip-flops during shift. The phase counter is held at 0 during the main reset, so
the main domain is released on phase 0.

A ring word that the main domain or a lane samples never takes a next value that
the ring reset changes between two clock edges, since a reset inside an edge's
setup window could otherwise leave it with a mix of old and cleared bits. The ring's running flag therefore samples the
synchronized ring reset on clk_ring edges and has no asynchronous clear. The ring
entry and the nodes clear their state, packet words and chain words on clk_ring
edges while it is low, and only the ring port's output words, the DISCARDED
counter and the synchronizers clear asynchronously. The ring takes the first
command word after a ring reset at the fourth clk_cfg edge after rst_cfg_n is
released, or at the fifth when the first synchronizer stage misses the release.
In the main domain the bridge's copies of the request words and its gain request
have no asynchronous reset, so a gain macro's write port changes only on clk_main
edges while a ring write is enabled. The gain request clears on clk_main edges
while the main domain is held. A main reset inside the setup window of the edge at
which a request is taken can leave the copies with a mix of the previous and the
new request's words, since the bridge's state and arming flag clear
asynchronously, but the reset then holds the bridge idle, so no gain request is
raised until a new request has loaded them whole. The reset path check
(scripts/check_reset_paths.tcl, run by ``make check_reset_paths`` and by
``make signoff``) fails any timing path from a reset port through an asynchronous
clear to the data input of a ring word that the main domain or a lane samples, or
to a gain macro's port 0 while a ring write is held enabled.

The handshakes between clk_cfg and clk_main (configuration, gain access and main
counters) and between clk_cfg and clk_adc (snapshots) use levels in four phases.
Request, acknowledge and held words have no asynchronous reset. A receiver ignores a
request after its reset until it has seen it low, and each side sees the other's
reset through a synchronizer, so a reset of either side in any cycle of a
handshake neither writes a gain word that the host did not send nor returns a
cleared word as good data. A main-domain, gain or RATE reply can be produced
before the ring sees a main reset that met the access, and a RATE reply then still
passes the nodes behind its lane. The ring entry sets a flag whenever it sees the
main reset from the access's decode to its reply, and a reply with the flag set,
or with the reset seen at the reply, is NOT_READY with data word 0.

The two modes are func and shift. In shift, test_mode and scan_en are 1 and
clk_main runs at 50 ns. test_mode opens every clock gate and passes clk_main to the
ring clock network through the clock mux, so all 16 scan chains shift on one clock
and need no lockup latch. The shift constraints hold test_mode at 1 and leave
scan_en free, so shift paths and capture paths are both timed at 50 ns with hold,
including the ring to main paths that are synchronous in capture.

7. Crossings
============

Every path among clk_main, clk_rd and clk_adc is timed. The 272 lane bits cross
from clk_adc flip-flops to the clk_main serializer holding registers in one cycle
with no exception. The drain word is launched from clk_main registers only on an
edge that coincides with a clk_rd edge and held for two cycles, so a two-cycle setup
multicycle stands on it, and an assertion in the drain fails any run in which a
launch register changes on another edge. rd_ready enters clk_rd flip-flops only,
and the drain core reads clk_rd registers back in one cycle. The status levels
(main domain running, clear sweep busy, acquisition active and drain busy) leave
main-domain registers and enter two-stage synchronizers on the ring clock. The
resets enter reset synchronizers.

Every load of the ring's held words that is used takes them while they are steady,
and the constraints bound their paths by one clk_main period with no hold check. The main domain takes
the configuration words within three clk_main cycles of the ring's config_update
toggle, and the ring changes them no sooner than one clk_cfg period after it. The
load at the third clk_main edge after a main reset is not tied to a toggle and can
meet a change. The toggle that follows every change (a ring write's, or the one at
the end of a ring reset) reloads the words before acquisition can start. The
request words and snap_take stay as they are while their request is high. A lane
takes its node's CHANNEL words only at a clk_adc edge at which the node's
channel_busy flag, synchronized on clk_main, reads low. The node raises the flag
one clk_ring period before each change of those words, in the cycle before a write
and in the first held cycle of a ring reset, whose clear follows one period later.
The synchronized flag rises within three clk_main cycles, well inside that period,
so no load falls within a clk_main cycle of a change. A load is pending from the
main reset and from each config_update toggle, and the lane keeps no conversion
before its first load after the main reset.

8. Floorplan
============

8.1 Outline
-----------

The outline is a rectangle of 1.5:1 with the long side south, which was sized for
46% utilization of cells and macros over the core. The ten macros cover
2,845,385 um2. With A_cells for the synthesized cell area after scan replacement,
the core area was (2,845,385 + A_cells) / 0.46, its height the square root of that
over 1.5, and its width 1.5 times the height, rounded up to whole sites of 0.46 um
and rows of 2.72 um. The netlists up to release 1.2 gave a core of 7,091 sites by
800 rows, and release 1.3, an ECO on release 1.2's layout, kept it.

From release 1.4 on the outline is fixed at those figures and is no longer computed
from the synthesized cell area. The core is 3,261.86 x 2,176.00 um. The die adds a
margin of 22 sites (10.12 um) east and west and 4 rows (10.88 um) north and south
for the pins, which gives a die of 3,282.10 x 2,197.76 um, or 7,213,268 um2. The
flow reports the utilization that results from the cells in this core.

The outline is fixed because release 1.2's computed core width lay about 0.08 um
under the next site. The DRAIN_BUSY logic and the revision cells of section 12.1
alone would have widened the computed core by one site to 3,262.32 um, with the
height unchanged at 800 rows. The die would then have covered 7,214,279 um2,
outside the specification's die area goal of 7,213,200 to 7,213,300 um2.

8.2 Regions
-----------

The floorplan follows the data flow from south to north and then east, as the table
below gives.

.. table:: Regions

   ====================  ==================================================================
   Region                Content
   ====================  ==================================================================
   south band            lanes 0 to 15 from west to east under their quadrant columns,
                         ring nodes beside their lanes, serializers and pipelines
   gain row              gain 0 centred on the boundary of columns 0 and 1, gain 1 on
                         columns 2 and 3
   histogram array       four quadrant columns of 683 um, page B (R0) below page A (MX),
                         so both read ports face the shared channel with the bank logic
   north strip           page A write buses and the ring pins
   west channel          clk_main pin at mid-height, clock and reset logic, sync capture,
                         scan ports
   east channel          readout stage and pins, level with the histogram array
   ====================  ==================================================================

The macros sit on the manufacturing grid with halos, flush with the core edge
where they meet it, and the channels between them carry soft blockages so that
routing reaches their pins. Signals route on met1 to met4. The routers' gcell
lines lie on the met2 tracks, 0.23 um east of the site edges. On a site edge a
line would cross the RESET_B pin of an sdfr* scan flop 55 nm before the pin's end,
where no track and so no access point lies, and a later routing session could then
stop on that pin (DRT-1231), as the ECO routing of release 1.3 did three times in
each run. Incremental global routing and antenna repair write the routing guides
from the die origin again, so the guides are shifted onto the shifted grid before
every detailed route. A guide off the grid covers two gcells in the detailed
router's view, and in run 19 that let wires into the SRAMs' met4 ring columns,
where 30 shorts were left.

Antenna repair follows the technology LEF's ratios of metal side area and cut
area to gate area, whose limit rises with the diffusion joined to the gate by the
layer judged and those beneath it. The flow reads run-time copies of the LEF
files. The SRAM's copy gives each input pin a gate area of 0.06 um2, since its LEF
states none. The cells' copy drops the gate area that the kit's LEF gives the
pin of the diode cell sky130_fd_sc_hd__diode_2, equal to its diffusion of 0.4347
um2. The diode has no gate, and with that figure the router's check would count
each diode as gate area as well as diffusion and pass a net that the GDS breaks.
Repair on the global routes moves long runs to a higher layer (jumpers) and adds
diodes, and each detailed route is followed by up to three rounds of diodes and
routing again. The project's own check measures the ratios on the GDS itself,
with the metal and gates inside the cells and macros, and judges each layer with
only the layers beneath it joined. Each layer is joined within itself as well,
since the extraction cuts a polygon of many points into pieces that would
otherwise stay apart.

9. Power
========

The grid has met1 rails, met4 straps between the macros and met5 straps over the
whole core, which feed the macros' met4 rings and form the block's supply pins.
The static drop limit is 3% per rail at the workload's power, with 6 mW for each
macro.

10. Budgets
===========

The main timing budgets at the ss, 1.60 V, 100 C corner with 5% OCV and a setup
uncertainty of 3% of each period are listed below. They are estimates from the
kit's tables and the macro's typical view.

.. table:: Timing budgets

   ==================================  =================================================  =====================
   Path                                Available                                          Estimated need
   ==================================  =================================================  =====================
   histogram macro to read capture     12.5 - 6.25 - 0.58 (macro, 10% derate) - 0.375     wire and setup, 1 ns
                                       - 0.3 skew = 5.0 ns
   read capture to write register      12.5 - 0.375 - 0.3 = 11.8 ns                       3:1 select and 32-bit
                                                                                          increment, 3.5 ns
   gain macro to gain capture          5.0 ns                                             wire and setup, 1 ns
   sync pin to first flop              12.5 - 5.5 - 0.375 = 6.6 ns                        west-edge flop, 1 ns
   lane pin to capture register        50 - 24 - 1.5 = 24.5 ns                            correction, 4 ns
   readout register to rd pin          25 - 11 - 0.75 = 13.2 ns                           east-edge flop, 1.5 ns
   ==================================  =================================================  =====================

The clock latency budget at ss below is built level by level from the stage delays
of the tree that section 5.3 describes, as two trials of the tree script measured
them on run 07's placement (runs 08 F and 08 H in the run records), timed on global
routes with each layer's own resistance and the constraints' 5% late derate. The
pin and port inverter column holds the port's input transition and the inverter at
the pin. For a forwarded pin the spine column holds the inverter beside its
flip-flop, the tap column the flip-flop and the last column its output gate and port
buffer. A balance pad of 0.27 ns is counted in the clk_rd spine column.

.. table:: Clock latency budget

   ==================================  ========  =========  ======  =====  =========  =======  ====  ======
   Path                                Pin and   Root and   Spine   Tap    Gate copy  Total    Cap   Margin
                                       port inv  relay                     or leaf
   ==================================  ========  =========  ======  =====  =========  =======  ====  ======
   clk_main to the farthest bank flop  0.44      0.97       0.59    0.45   0.45       2.90 ns  3.0   0.10
   clk_adc to lane 15                  0.44      1.12       0.44    0.42   0.49       2.91 ns  3.5   0.59
   clk_rd flip-flops                   0.44      0.93       0.59    0.27   0.47       2.70 ns  3.5   0.80
   lane_clk pin                        0.44      0.94       0.17    0.74   0.57       2.86 ns  3.5   0.64
   rd_clk pin                          0.44      1.09       0.28    0.72   0.56       3.09 ns  3.5   0.41
   ==================================  ========  =========  ======  =====  =========  =======  ====  ======

The clk_main path keeps 0.10 ns under its cap, short of the 0.2 ns margin that a
budget should hold. Its trunk spends 1.56 ns reaching the far spine, 3.2 mm east of
the pin, where each clkinv_16 level drives 0.3 to 0.5 pF. Between builds of the same
tree the global-route estimate of the latest sink moved by up to 0.25 ns (runs 08 F,
08 H and the trial route of run 08), and sign-off's extraction read 0.04 ns below the
estimate in run 07.

The table below gives the same levels as measured on the routed tree of run 14,
which has the third clock row of section 5.3, from sign-off's extraction at ss with
the 5% late derate. Each row follows the latest sink of its set. The latest
clk_main sink is a free flip-flop in the bank channel, whose last two levels are a
tap of four leaves and a leaf. The clk_adc and clk_rd taps hold one delay buffer
of the ECO's trim. For a forwarded pin the spine column holds the delay buffers and
the inverter beside its flip-flop.

.. table:: Clock latency on the routed tree of run 14

   ==================================  ========  =========  ======  =====  =========  =======  ====  ======
   Path                                Pin and   Root and   Spine   Tap    Gate copy  Total    Cap   Margin
                                       port inv  relay                     or leaf
   ==================================  ========  =========  ======  =====  =========  =======  ====  ======
   clk_main, latest sink               0.48      1.00       0.49    0.55   0.40       2.92 ns  3.0   0.08
   clk_adc, latest sink (lane 8)       0.48      0.93       0.39    0.56   0.43       2.80 ns  3.5   0.70
   clk_rd flip-flops                   0.48      0.91       0.41    0.55   0.43       2.78 ns  3.5   0.72
   lane_clk pin                        0.48      0.80       0.72    0.69   0.53       3.23 ns  3.5   0.27
   rd_clk pin                          0.48      0.86       0.56    0.70   0.70       3.31 ns  3.5   0.19
   ==================================  ========  =========  ======  =====  =========  =======  ====  ======

The clk_main cap is met with 0.08 ns to spare, still short of the 0.2 ns that a
budget should hold. The bank channel's row removed the drops of up to 950 um from
the row above the gain row, whose branches were latest in run 12 at 3.254 ns.

11. Verification
================

The reference model in model/ takes the lane stream, the sync events and the ring
traffic and gives the expected drained words, counters and ring replies. The
self-checking testbench in tb/ is written from the interface specification apart
from the RTL and compares every drained word and ring reply with the model. Its
sustained workload, with every lane valid at every conversion, prints
``FIGURE events_per_cycle`` from the drained totals and gives the activity for
power. The sign-off command runs the bench on the RTL and the netlists, coverage,
mutants, equivalence, crossings, timing in both modes at the slow and fast corners,
the layout checks, DRC and LVS. The project's own scripts cover the scan flush
through every chain, a four-state reset simulation, the divider phase after reset
and after scan, the clock targets that the command does not measure, and the
antenna ratios on the GDS. A reset
crossing simulation on the RTL asserts each reset at random points of the clock
cycle during gain writes and CHANNEL writes, and fails when a gain macro's port 0
changes between clk_main edges while a write is enabled, when the ring's request
words change between clk_ring edges, or when a lane loads CHANNEL settings that
changed within the clk_main cycle before. The reset path check of section 6 covers
what a zero-delay simulation cannot show, a reset inside an edge's setup window.

Four mutants of the reset logic survive the bench, since in zero-delay simulation
they change nothing at the ports. They are a node's busy flag never raised for a
write, the lane's toggle detector stuck, the lane's settings-taken flag left out of
the main reset, and the ring's request words cleared while a request is held. The
reset crossing simulation fails on the first, made by hand on one lane, and none of
the four is tested at the ports.

12. Metal changes
=================

Release 1.4 is a new base of the block, built from the RTL by the full flow, whose
function is that of release 1.3 with the reset mends of design review section 6. It
carries a metal-programmable revision and spare cells, so that the first fix after
tape-out can be made in the metal layers alone.

12.1 Metal revision
-------------------

Bits 3:0 of IDENTITY (interface specification, section 8.2) come from four
sky130_fd_sc_hd__conb_1 tie cells in the register ring, g_revision[0..3].u_tie. The
LO output of each cell drives one revision bit into the read multiplexer of the
global registers, and its HI output is left open, so the base reads revision 0. A
metal change sets a bit to 1 by moving that bit's wire from LO to HI of the same
cell.

Synthesis keeps the four cells. Each is a kit cell instance with the keep
attribute, which Yosys maps as a black-box cell, so no constant is propagated
through it and the read multiplexer keeps a real input for each bit. The placement
stage marks the cells and their LO nets dont_touch ahead of its tie-fanout repair
(repair_tie_fanout), which gives other conb_1 loads tie cells of their own, so
that repair and every later repair leave them alone, and it stops if any of the
four no longer drives the read logic. The marking waits until the power grid is
connected, since the supply connection skips a dont_touch cell. The global placer
puts the cells beside the ring's read logic, since that is their only load.

The checks see the revision cells as the table below gives.

.. table:: Revision cells in the checks

   ========================  ==================================================================
   Check                     Revision cells
   ========================  ==================================================================
   testbench on the RTL      simulated with the kit's cell model (LO = 0), and every IDENTITY
                             read compared with the reference model's 0x7C50
   equivalence               the same four cells under the same names in the RTL, the
                             synthesized netlist and the final netlist
   gate-level simulation     simulated with the kit's cell model
   ========================  ==================================================================

12.2 Spare cells
----------------

The spare cells are chosen for the changes that they must serve, which the table
below lists with the cells that serve each.

.. table:: Changes served by the spare cells

   ==========================================  ==============================================
   Change                                      Cells
   ==========================================  ==============================================
   gate-level fix of up to about 30 gates in   logic gates of the two nearest clusters
   any unit
   new register bit with a two-stage           three spare flip-flops of the clusters beside
   synchronizer in the ring                    the ring's read logic, and their logic gates
   hold fix on a few paths                     delay cells
   revision bump                               the revision cells of section 12.1
   antenna repair                              antenna diodes, since a metal-only change can
                                               mend an antenna only by wiring a spare diode
   ==========================================  ==============================================

One cluster holds the 25 cells of the table below, whose widths are the SIZE
figures of the kit's LEF.

.. table:: Spare cluster

   ==============================  =====  ==========  ==============================================
   Cell                            Count  Width (um)  Reason
   ==============================  =====  ==========  ==============================================
   sky130_fd_sc_hd__inv_2          4      1.38        inversion, the most common gate of a fix
   sky130_fd_sc_hd__buf_2          2      1.84        buffering of a changed or longer net
   sky130_fd_sc_hd__nand2_2        3      2.30        general logic
   sky130_fd_sc_hd__nor2_2         3      2.30        general logic
   sky130_fd_sc_hd__and2_2         1      2.76        a two-input term without inversion
   sky130_fd_sc_hd__or2_2          1      2.30        a two-input term without inversion
   sky130_fd_sc_hd__a21oi_2        1      3.22        an and-or term in one cell
   sky130_fd_sc_hd__o21ai_2        1      3.22        an or-and term in one cell
   sky130_fd_sc_hd__mux2_2         1      4.14        a select, such as a new bit in a read path
   sky130_fd_sc_hd__xor2_2         1      5.98        a compare or a change of polarity
   sky130_fd_sc_hd__dlygate4sd3_1  2      3.68        hold fixes
   sky130_fd_sc_hd__clkbuf_4       1      2.76        a clock branch or a strong driver
   sky130_fd_sc_hd__sdfrtp_1       1      11.50       a register bit, as a scan flip-flop with
                                                      reset, the design's own flip-flop type
   sky130_fd_sc_hd__diode_2        2      0.92        antenna repair
   sky130_fd_sc_hd__conb_1         1      1.38        the cluster's tie
   ==============================  =====  ==========  ==============================================

The first ten rows are the cluster's 18 logic gates. The 25 cells take 69.46 um of
row, or 151 sites, and cover 188.93 um2 at the row height of 2.72 um.

Every register of the block has a full cluster within 150 um. The spare stage
(flow/spares.tcl, make target spares, database 4_spares.odb) runs after placement
and before the clock trees. It takes the placed registers and covers them greedily
with cluster centres, chosen from a grid of points 25 um apart on the rows, 8 um
clear of the macros' halos and of the channel blockages that hold no logic. Each
centre covers the registers within 125 um. The other 25 um of the 150 um rule
allow for the spread of the cluster's cells, which are set down in five rows of
14 um about the centre and spread over up to 30 um once legalized among the placed
cells. The stage then adds three more clusters at the free grid points nearest the
centre of the register ring's cells, and two at those nearest the centre of each
of frame control and the drain, where the host-visible logic is. After
legalization it measures, for every register, the distance to the farthest cell of
its nearest cluster, and stops if that exceeds 150 um. The ring's
three or more nearby clusters give the three flip-flops that a new register bit
with a two-stage synchronizer needs. A fix of 30 gates draws on the two nearest
clusters, which hold 36 logic gates. The number of clusters follows from the placed
registers and is given in the run record of the release.

The spare cells are legalized by detailed placement and then set FIXED, so that the
clock trees, the routing and the fill are built around them. They are counted in
every later figure of the run, such as the cell count, the utilization and the
power.

The inputs of each cluster are tied to the LO output of its conb_1, which a metal
change can cut and reconnect, and the outputs are left open. The tie net and every
cell of the cluster except the flip-flop are dont_touch. The flip-flop is left
free because a dont_touch flip-flop stops the clock-tree builder (ODB-0370). Spare
flip-flops join neither the scan chains nor the clock trees, and their CLK, D, SCD,
SCE and RESET_B pins are tied low.

A metal change that uses a spare flip-flop connects its D and RESET_B as the new
logic needs and its CLK to the nearest clock leaf net of its domain. That adds one
sink to the leaf, whose skew and slew the timing of that change must check. The
flip-flop stays outside the scan chains, so its bit is not scan tested, and the
chains keep their order and length.

12.3 Masks of a metal change
----------------------------

Cell pins are on li1 and reach met1 through mcon. The base brings no met1 stub up
to an unused pin, so a spare's output pin or a revision cell's HI pin gets its mcon
in the change, and mcon counts among the masks that a metal change alters. The
flow routes signals on met1 to met4 only, so li1 stays unchanged. A metal change
aims to leave every layer above met3 unchanged. The table below gives each layer
from li1 upward.

.. table:: Layers in a metal change

   ========  ==================
   Layer     In a metal change
   ========  ==================
   li1       held
   mcon      may change
   met1      may change
   via       may change
   met2      may change
   via2      may change
   met3      may change
   via3      held
   met4      held
   via4      held
   met5      held
   ========  ==================

The layers below li1, which form the cells, are the same in every metal change.
