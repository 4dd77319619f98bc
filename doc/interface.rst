============================================================
TCSPC digital back end: interface and register specification
============================================================

1. Design
=========

The block ``tcspc_backend`` is the digital back end of a 64-channel photon-timing
readout chip. Sixteen TAC-ADC lanes of four channels each deliver one conversion
per 20 MHz period on the south edge. The block removes each lane's sliding-scale
dither, joins the fine code to a coarse counter, applies a per-channel,
16-segment gain and offset, and counts every event in a 512-bin histogram of its
quadrant. On each time-zero sync the histogram pages swap, and the filled page
drains to the 32-bit readout port on the east edge at 40 MHz. A register ring on
the north edge, clocked at 10 MHz, holds the configuration, the per-channel
registers and rate counters, and access to the gain tables.

This document states what is seen at the ports and in the registers, fully
enough to verify the block from it. A time unit of the event time is 1/4096 of a
clk_main cycle. Cycle numbers count rising edges of clk_main, and "cycle c" is
the clk_main period that starts at edge c.

2. Ports
========

The ports are listed below by edge. Every input is sampled on the rising edge of
the clock named, and every output changes after it.

.. table:: Ports

   ==============  ====  =====  =====  ==============  ==========================================
   Port            Dir   Width  Edge   Clock           Function
   ==============  ====  =====  =====  ==============  ==========================================
   clk_main        in    1      west                   main clock, 80 MHz
   rst_main_n      in    1      west   asynchronous    main reset, active low
   sync            in    1      west   clk_main        time-zero sync, active high
   test_mode       in    1      west   static          scan test mode, 0 in operation
   scan_en         in    1      west   shift clock     scan shift enable, 0 in operation
   scan_in         in    16     west   shift clock     scan chain inputs
   scan_out        out   16     west   shift clock     scan chain outputs, 0 in operation
   lane_valid      in    16     south  lane_clk        conversion valid, bit i for lane i
   lane_channel    in    32     south  lane_clk        channel in lane, bits 2i+1:2i
   lane_phase      in    32     south  lane_clk        phase flag, bits 2i+1:2i
   lane_code       in    192    south  lane_clk        12-bit code, bits 12i+11:12i
   lane_dither     out   128    south  lane_clk        8-bit dither, bits 8i+7:8i
   lane_clk        out   1      south                  forwarded conversion clock, 20 MHz
   rd_data         out   32     east   rd_clk          readout word
   rd_valid        out   1      east   rd_clk          readout word valid
   rd_last         out   1      east   rd_clk          last word of a drain
   rd_ready        in    1      east   rd_clk          readout sink ready
   rd_clk          out   1      east                   forwarded readout clock, 40 MHz
   clk_cfg         in    1      north                  ring clock, 10 MHz, asynchronous
   rst_cfg_n       in    1      north  asynchronous    ring reset, active low
   cfg_in_data     in    16     north  clk_cfg         ring input word
   cfg_in_frame    in    1      north  clk_cfg         ring input frame, 1 on a packet's first word
   cfg_out_data    out   16     north  clk_cfg         ring output word
   cfg_out_frame   out   1      north  clk_cfg         ring output frame
   ==============  ====  =====  =====  ==============  ==========================================

The port budgets are the specification's. Lane inputs arrive at most 24 ns after
the lane_clk rising edge, and lane_dither must be valid 20 ns before the next one.
rd_data, rd_valid and rd_last must be valid 11 ns before the rd_clk rising edge,
and rd_ready arrives at most 10 ns after it. sync arrives at most 5.5 ns after the
clk_main edge. Ring inputs arrive at most 45 ns after the clk_cfg rising edge, and
ring outputs must be valid 45 ns before the next one.

3. Clocks
=========

3.1 Phase and divided clocks
----------------------------

A 2-bit phase counter on clk_main counts 0, 1, 2, 3 and repeats. It is 0 while
the main reset is active. The clk_main cycle in which it reads p is called phase
p, and a conversion period is the four cycles of phases 0 to 3.

The divided clocks follow the phase, as the table below gives. The internal
clk_adc and clk_rd have their rising edges on the clk_main edges named there. The
forwarded clocks have a 50% duty cycle.

.. table:: Divided and forwarded clocks

   ===========  ========  =========================================  ================================
   Clock        Period    Rising edge on the clk_main edge that       Port
                          starts
   ===========  ========  =========================================  ================================
   clk_adc      50 ns     phase 0                                    internal, lanes
   clk_rd       25 ns     phases 0 and 2                             internal, readout registers
   lane_clk     50 ns     phase 0, high in phases 0 and 1            lane_clk (clk_adc_fwd)
   rd_clk       25 ns     phases 0 and 2, high in phases 0 and 2     rd_clk (clk_rd_fwd)
   ===========  ========  =========================================  ================================

While the main reset is active, lane_clk and rd_clk are low and clk_adc and clk_rd
do not pulse. A reset that is asserted while a forwarded clock is high ends that
high phase no sooner than one clk_main cycle after it began. After the main reset
is released, the phase counter leaves 0 a fixed number of clk_main cycles after
the release of rst_main_n, the same after every reset, so the divided clocks
restart in the same phase. In test mode both forwarded clocks are held low.

3.2 Ring clock
--------------

clk_cfg is asynchronous to clk_main. Every crossing between the two passes a
two-stage synchronizer, so the ring sees a main-domain event two to three clk_cfg
cycles after it happens, and the main domain sees a ring event two to three
clk_main cycles after it happens.

4. Lane interface
=================

4.1 Dither and conversion
-------------------------

Let edge n be the n-th rising edge of lane_clk. After edge n, lane i drives dither
word D(n) on lane_dither[8i+7:8i] and holds it until edge n+1. The front end
applies D(n) to the conversion made in period n, the lane_clk period that starts
at edge n. It returns the result of that conversion after edge n+2, and the block
samples it at edge n+3 together with lane_valid, lane_channel and lane_phase.
lane_phase names the clk_main cycle of period n in which the photon was detected,
so a phase flag of p means cycle 4n+p counted from the edge that starts phase 0 of
period n.

The dither source is a 16-bit maximal-length Fibonacci LFSR with the polynomial
x^16 + x^15 + x^13 + x^4 + 1, seeded differently in each lane and advanced once a
period. It shifts toward its top bit, and the new bit 0 is the exclusive OR of
bits 15, 14, 12 and 3. D(n) is bits 15:8 of the state after the advance at edge n,
so bits 7:1 of D(n+1) equal bits 6:0 of D(n). The seeds are not part of this
specification, because the corrected result does not depend on them. The LFSR is
reseeded by the main reset.

4.2 Code correction
-------------------

The corrected code is K = code - D(n), a signed value. An event is kept when all
of the following hold, and dropped otherwise:

* lane_valid is 1 at the sampling edge.
* 0 <= K <= 3839. Codes outside lie in the dithered margins.
* The channel's ENABLE bit is 1 and K is at least its LOW_LIMIT (section 8.5).
* At least three lane_clk edges have passed since the main reset ended. The first
  three conversions sampled after a main reset are dropped, because their dithers
  were sent before the reset.
* The lane has taken its channel settings from the ring since the main reset.

After a main reset each lane takes its channel settings from the ring at the
first lane_clk edge, so the first conversion that can be kept already uses them.
Where a CHANNEL write to the lane, or the clear of a ring reset, changes those
settings within about one clk_cfg period of that edge, the lane takes them after
the change instead, up to four clk_cfg periods later. A lane takes either the old or
the new settings of a change, never a mix.

Each lane counts the kept events of each channel in a rate counter of
RATE_COUNTER_WIDTH bits (12 in this design, 12 to 16 allowed), which saturates at
all ones. Rate counters count whether acquisition is enabled or not.

5. Event processing
===================

5.1 Coarse time and page
------------------------

The sync input is sampled on each clk_main edge. A sync event occurs at edge s
when sync is sampled 1 at edge s and was sampled 0 at edge s-1. The coarse count
C(c) of cycle c is 0 in cycle s+1 after a sync event at edge s, and otherwise
C(c) = (C(c-1) + 1) mod L, where L is the laser period (LASER_PERIOD + 1, 1 to 256
cycles). After a main reset the phase of the coarse count is free until the first
sync event after the clear sweep. If the period is lowered while the count is at or
above the new period, the count restarts at 0 in the next cycle.

The page P(c) is 0 or 1. A sync event at edge s that is accepted (section 6.1)
makes P(s+1) the other page. Page 0 is page A and page 1 is page B.

An event of lane period n with phase flag p is given the coarse count C and page P
of cycle 4n+p (section 4.1). Every event of one conversion therefore follows its
own conversion, and a sync inside a conversion period splits events by their phase
flag in the same way as it splits the coarse count.

5.2 Acquisition
---------------

Events are processed only while acquisition is active. Acquisition becomes active
at the first conversion boundary (phase 0) at which the main domain's copy of the
ACQUIRE bit is 1 and the clear sweep after the main reset has ended. It stops at the
first conversion boundary at which that copy is 0. An event is processed when its
conversion was sampled (edge n+3) while acquisition was active.

5.3 Event time and bin
----------------------

The global channel number is h = 4i + channel for lane i, and the event's quadrant
is q = i / 4. Let K be the corrected code. The calculation below gives the bin.

#. Segment: g = (K * 2185) >> 19, which equals K / 240 for every kept code, so
   each of the 16 segments holds 240 codes.
#. Gain word: the 32-bit word of channel h, segment g, in the gain table (section
   8.4). Its high half G is an unsigned Q1.15 gain and its low half O is a signed
   offset.
#. Fine time: F = ((K * G) >> 15) + O, signed.
#. Time: T = C * 4096 + F, signed.
#. Fold: if T < 0, T = T + L * 4096. Otherwise, if T >= L * 4096, T = T - L * 4096.
   The fold is applied once. If T is still outside [0, L * 4096) the event is out of
   window.
#. Window: D = T - WINDOW_START. The event is in window when D >= 0 and
   (D >> BIN_SHIFT) < 512, and its bin is b = D >> BIN_SHIFT.

An event in window adds one to bin b of page P of quadrant q. Counts saturate at
2^32 - 1. An event out of window is dropped and counted in the quadrant's
OUT_OF_WINDOW register.

The fold makes a calibrated time that crosses the end of the laser period count in
the period's start, and one below zero count at its end, for every period of 256
cycles or less. For example, with L = 100, C = 99, K = 3800, G = 1.0667 and O = 100,
F is 4153, T is 409,657 and the folded T is 57.

5.4 Latency and throughput
--------------------------

Each quadrant takes one event per clk_main cycle without stall, which is four
events a cycle for the block (320 M events/s). An event is written to its count at
most 16 clk_main cycles after the lane_clk edge at which it was sampled.

6. Frames and readout
=====================

6.1 Page swap
-------------

A sync event is accepted when acquisition is active and no drain is in progress.
An accepted sync event swaps the pages, and the drain of the page that was being
filled starts 32 clk_main cycles after the swap. A drain is in progress from the
swap until the clk_main edge after the one at which its last word is transferred.
A sync event at edge s is accepted or skipped by the state that holds from edge s,
so a sync event at the edge at which a drain ends is accepted. A sync event while a
drain is in progress is skipped: the pages do not swap, events keep their page,
and the skip is counted. A sync event while acquisition is not active only restarts
the coarse count, and is not counted as skipped even during a drain. Every sync
event restarts the coarse count. The ring's host sees whether a drain is in
progress in STATUS bit 3, DRAIN_BUSY (section 8.2).

The 32 cycles cover the events of the old frame still in the pipeline, so a drain
holds every event whose cycle came before the swap and no event whose cycle came
after it.

6.2 Drain
---------

A drain sends 2049 words on the readout port in the order below. Each bin is
cleared to zero after it has been read, so the page is empty when the drain ends.

.. table:: Drain words

   ============  ==========================================================
   Word          Content
   ============  ==========================================================
   0             header: bits 31:16 frame number, bits 15:0 skipped syncs
   1 to 512      bins 0 to 511 of quadrant 0
   513 to 1024   bins 0 to 511 of quadrant 1
   1025 to 1536  bins 0 to 511 of quadrant 2
   1537 to 2048  bins 0 to 511 of quadrant 3, rd_last = 1 on word 2048
   ============  ==========================================================

The frame number counts accepted sync events since the main reset, so the first
drain has frame number 1. The frame number saturates at 65,535, as FRAMES does.
The skipped-sync field counts the sync events skipped at the edges from the one at
which the previous drain started (or from the main reset) to the one before the
edge at which this drain starts, and saturates at 65,535.

6.3 Readout handshake
---------------------

A word is transferred at a rising edge of rd_clk at which rd_valid and rd_ready are
both 1. While rd_valid is 1 and the word has not been transferred, rd_data, rd_valid
and rd_last do not change. rd_ready may change at any edge. With rd_ready held at 1
the port sends one word per rd_clk cycle. rd_valid is 0 while the main reset is
active.

7. Register ring
================

7.1 Packets
-----------

A packet is three 16-bit words on consecutive clk_cfg cycles: command, address and
data. cfg_in_frame is 1 with the command word and 0 with the other two. Between
packets cfg_in_frame is 0 and cfg_in_data is ignored. Every packet gets exactly one
reply packet of the same form on cfg_out_data and cfg_out_frame.

.. table:: Command word

   ======  ===========  ==============================================================
   Bits    Field        Meaning
   ======  ===========  ==============================================================
   15:8    TAG          any value, returned unchanged in the reply
   7:6     STATUS       0 in a request, the outcome in the reply (table below)
   5:1     reserved     0 in a request, returned unchanged
   0       WRITE        1 for a write, 0 for a read
   ======  ===========  ==============================================================

Where more than one failure applies, the reply gives the first of NO_SUCH,
NOT_READY and REFUSED.

The reply carries the request's command word with STATUS filled in, the request's
address, and a data word. The data word of a successful read is the register's
value. The data word of a successful write's reply is the request's data word. The
data word of any failed request is 0.

.. table:: Status codes

   ======  ==========  ===============================================================
   Code    Name        Meaning
   ======  ==========  ===============================================================
   0       OK          done
   1       NO_SUCH     no register at this address, or a write to a read-only one
   2       REFUSED     gain table access while acquisition is enabled or active
   3       NOT_READY   a main-domain, gain table or RATE access met the main domain in
                       reset, or a main reset during it
   ======  ==========  ===============================================================

7.2 One outstanding packet
--------------------------

The host sends a packet only after the reply of the previous one has ended. A
packet whose command word arrives while a packet is outstanding is discarded
whole, gets no reply, and is counted in DISCARDED. A packet is outstanding from
its command word until the last word of its reply has left cfg_out. The last word
leaves cfg_out at the clk_cfg edge after the one that drives it, and a command word
sampled at that edge is accepted. The reply latency depends on the register, and is
at most 64 clk_cfg cycles when the main domain is running.

7.3 Ring reset
--------------

While the ring is in reset no packet is accepted and cfg_out_frame is 0. A packet
that is outstanding when the ring reset is asserted is lost without a reply.

8. Register map
===============

8.1 Address spaces
------------------

The address word selects a space by its two top bits, as the table below gives.
Every address not listed in sections 8.2 to 8.5 answers NO_SUCH.

.. table:: Address spaces

   ===========  ===========================  ===============================
   Bits 15:14   Space                        Clock of the registers
   ===========  ===========================  ===============================
   0            global ring registers        clk_cfg
   1            main-domain registers        clk_main, by handshake
   2            gain tables                  clk_main, by handshake
   3            lane registers               clk_cfg and clk_adc
   ===========  ===========================  ===============================

8.2 Global ring registers
-------------------------

These registers answer at once. Their reset values are set by the ring reset.

.. table:: Global ring registers

   =======  ==================  ====  ========  ==============================================
   Address  Name                Acc.  Reset     Content
   =======  ==================  ====  ========  ==============================================
   0x0000   IDENTITY            R     0x7C50    bits 15:4 block identity 0x7C5, bits 3:0
                                                metal revision
   0x0001   CONTROL             RW    0x0000    bit 0 ACQUIRE: 1 enables acquisition
   0x0002   LASER_PERIOD        RW    0x00FF    bits 7:0: laser period in cycles, minus one
   0x0003   WINDOW_START_LOW    RW    0x0000    bits 15:0 of the 20-bit window start
   0x0004   WINDOW_START_HIGH   RW    0x0000    bits 3:0: bits 19:16 of the window start
   0x0005   BIN_SHIFT           RW    0x000B    bits 3:0: right shift from time to bin
   0x0006   STATUS              R     (live)    bit 0 main in reset, bit 1 clear sweep busy,
                                                from the end of the main reset, bit 2
                                                acquisition active, bit 3 DRAIN_BUSY
   0x0007   DISCARDED           R     0x0000    packets discarded, saturating at 0xFFFF
   =======  ==================  ====  ========  ==============================================

Bits not named read 0 and ignore writes. A write to any of CONTROL to BIN_SHIFT
reaches the main domain within eight clk_main cycles of the reply's command word.
Events sampled up to 16 clk_main cycles before the change reaches the main domain
may use the old or the new value at each step.

The metal revision in IDENTITY bits 3:0 is 0 in this base, so IDENTITY reads
0x7C50. A later fix made in the metal layers alone carries a revision of its own,
by which the host tells that layout from this base.

A read of a global register takes the register's value at the clk_cfg edge after
the one that samples the request's data word, which is one cycle before the reply's
command word appears on cfg_out_data. STATUS shows main-domain state through
two-stage synchronizers, so that a change reaches it two to three clk_cfg cycles
late. Each bit taken at an edge is the main-domain state at the clk_cfg edge two
cycles earlier. Where that state changed within the clk_main cycle before that
earlier edge, the bit may show either value.

Bit 3, DRAIN_BUSY, is 1 while a drain is in progress (section 6.1). In the main
domain this state begins at edge s+1 of an accepted sync event at edge s, the edge
at which the pages swap (section 5.1), and ends at the clk_main edge after the one
at which the drain's last word is transferred. It is 0 from the assertion of
rst_main_n until the end of the main reset, so DRAIN_BUSY reads 0 with the same
latency once the main domain is in reset. Bits 15:4 read 0.

8.3 Main-domain registers
-------------------------

These registers are read by a handshake with the main domain. They are read only,
answer NOT_READY while the main domain is in reset, and are cleared by the main
reset. Each saturates at 0xFFFF.

.. table:: Main-domain registers

   ===============  ===================  ==============================================
   Address          Name                 Content
   ===============  ===================  ==============================================
   0x4000           SKIPPED_SYNCS        sync events skipped since the main reset
   0x4001           FRAMES               accepted sync events since the main reset
   0x4004 + q       OUT_OF_WINDOW[q]     out-of-window events of quadrant q, 0 to 3
   ===============  ===================  ==============================================

8.4 Gain tables
---------------

Address bits 10:5 give the channel h (0 to 63), bits 4:1 the segment g and bit 0
the half: 0 is the low half (offset O), 1 is the high half (gain G). Bits 13:11
must be 0. A read returns the half and a write replaces it, leaving the other half
unchanged. The gain tables are not cleared by any reset, so the host writes every
word that it uses after power-up.

A gain table access is REFUSED when the CONTROL register's ACQUIRE bit is 1, or
when the main domain has acquisition active or an event in its pipelines. It
answers NOT_READY while the main domain is in reset or when the main domain is
reset during the access. A write answered NOT_READY may or may not have been made.

8.5 Lane registers
------------------

Address bits 11:8 give the lane i, bits 5:4 the register kind and bits 1:0 the
channel. Bits 13:12, 7:6 and 3 must be 0, and bit 2 may be 1 only for RATE.

.. table:: Lane registers

   ==========  =========  ====  ========  ====================================================
   Bits 5:4    Name       Acc.  Reset     Content
   ==========  =========  ====  ========  ====================================================
   0           CHANNEL    RW    0x8000    bit 15 ENABLE, bits 11:0 LOW_LIMIT
   1           RATE       R     0x0000    the channel's last rate snapshot
   ==========  =========  ====  ========  ====================================================

CHANNEL is reset by the ring reset. Its bits 14:12 read 0. A write reaches the lane
within five lane_clk periods of the reply's command word.

A RATE read with address bit 2 at 1 first takes a snapshot: the lane copies all
four of its rate counters into its snapshot registers and clears the counters, and
an event sampled at the same edge is counted in the new interval. The reply then
returns the named channel's snapshot. A RATE read with bit 2 at 0 returns the
snapshot taken last, without a new one. A RATE read answers NOT_READY while the main domain is
in reset, or when it is reset during the read. A RATE read with bit 2 at 1 answered
NOT_READY may or may not have taken its snapshot. The rate counters and the snapshot
registers are cleared by the main reset and kept by the ring reset.

9. Resets
=========

The two resets are independent. Each asserts asynchronously and is released
synchronously inside the block. The minimum lengths below cover every clock,
pipeline and handshake that each reset clears.

.. table:: Reset lengths

   ===========  ===========================  =============================================
   Reset        Minimum length               Clears
   ===========  ===========================  =============================================
   rst_main_n   32 clk_main cycles           phase counter, lanes, pipelines, banks,
                                             drain, main-domain registers and copies
   rst_cfg_n    4 clk_cfg cycles             ring registers, lane CHANNEL registers,
                                             DISCARDED
   ===========  ===========================  =============================================

A main reset alone stops the divided clocks, clears the pipelines and any drain,
and starts the clear sweep, which writes zero to every bin of both pages in 512
clk_main cycles. rd_valid is 0 during the reset. The ring registers are kept. After
the release, the ring sends its configuration to the main domain again without a
ring write, and acquisition resumes after the clear sweep if the ACQUIRE bit is
still 1. A main-domain, gain table or RATE request pending over the main reset ends
with NOT_READY, and CHANNEL and global accesses are served as usual.

A ring reset alone returns the ring registers and the lane CHANNEL registers to
their reset values. The main domain stops acquisition at the next conversion
boundary, keeps the histograms and completes any drain in progress, and takes the
ring's reset values as its configuration once the ring reset ends. A main-domain
access that the ring reset interrupts is either completed with the words that the
ring held or not made at all. It never writes a gain word that the host did not
send.

The command word of the first packet after a ring reset may be sampled at the
first clk_cfg edge that comes four clk_cfg periods or more after rst_cfg_n
is released. The first lane conversion after a
main reset is sampled at the first lane_clk edge, and at least the first three are
dropped (section 4.2). The readout port shows no word until a drain starts.

10. Requests that meet
======================

Where two requests can meet on one address or resource, the outcome is given in
the table below.

.. table:: Outcomes where requests meet

   ============================================  ==============================================
   Case                                          Outcome
   ============================================  ==============================================
   two events to one bin in consecutive cycles,  both are counted, the second on the count that
   or with one or two cycles between them        includes the first
   events of all four quadrants in a cycle       each counts in its own bank, no stall
   a drain and an event on one bank              the drain reads only the idle page, and events
                                                 of that page end before it starts
   a ring gain access and a pipeline read on     the access is REFUSED while acquisition is
   one gain port                                 enabled or an event is in flight
   a sync event during a drain                   skipped and counted while acquisition is
                                                 active, pages unchanged
   a sync event inside a conversion period       events before its cycle take the old page and
                                                 coarse count, later ones the new
   two sync events less than 32 cycles apart     the second is skipped, since the drain of the
                                                 first counts as in progress
   a packet before the previous reply            discarded and counted
   ============================================  ==============================================

11. Test mode
=============

With test_mode at 1, every clock gate is open, the ring's flip-flops are clocked by
clk_main, every internal reset net is held inactive after the last stage of its
synchronizer, and lane_clk and rd_clk are held low. With scan_en at 1 as well, the
16 scan chains shift on clk_main at 20 MHz from scan_in to scan_out. A functional
main reset after scan returns the phase counter to 0.
