=====================================
TCSPC digital back end: design review
=====================================

1. Scope
========

The architecture plan was reviewed before design work, from the requirements and the
plan alone. Three reviews each searched one kind of fault across the whole design:
ordinary operation, limits with errors and mode changes, and the timing and clock
budgets. A second review of the plan followed and gave five more cases, and the plan
for release 1.4's metal revision, spare cells and fixed outline was later reviewed
against the requirements, the interface specification and the flow of release 1.3.
Every finding of sections 2 to 5 comes with a failing case that was worked through
by hand, and each defect of section 6 with a test that fails on the RTL before its
mend. The fix is now part of the specification, and the last column names the
testbench run (``+test=NAME``), simulation, check or flow run that covers it.

2. Findings of the first review
===============================

The ten findings of the first review are listed below.

.. table:: First review

   =====  ============================================  ========  ========================================  ========================
   ID     Failing case                                  Severity  Fix                                       Covered by
   =====  ============================================  ========  ========================================  ========================
   DR-1   A three-deep coarse history read at the       high      A 12-deep per-cycle history of coarse     bench run ``coarse``
          stitch stage has shifted the conversion out             count and page, read by each lane's
          by then. With a laser period of 200, slot 0             phase flag when the serializer holding
          gets coarse 101 and slot 3 gets 105, so                 register loads.
          every histogram is two copies 50 ns apart.
   DR-2   With the page tag taken per slot and the      high      Page taken with the coarse count, from    bench run ``sync_page``
          page flipping between slots, slots 0 and 1              the cycle that the phase flag names.
          go to the old page and slots 2 and 3 to the
          new one with old coarse times.
   DR-3   A drain that starts on the sync reads and     high      Bank ports steered by the event's page    bench run ``sync_page``
          clears bin 0 while old-frame events are                 tag, drain and clear start 32 cycles
          still writing that page for up to 28 cycles.            after the swap.
   DR-4   Kept codes up to 3840 with code[11:8] as the  medium    Codes 0 to 3839 kept, segment = (code x   bench run ``segments``
          segment give segment 15 a single code, and              2185) >> 19, exact for every kept code.
          64 gain words are never read.
   DR-5   Event A, a dropped slot, then event B to the  medium    Write register, its copies and the        bench run ``forwarding``
          same bin: a copy that loads only on valid               compare stage load every cycle with a
          events keeps an old count and B writes a                valid bit.
          wrong value.
   DR-6   A divider counter on an early clk_main tap    high      One phase counter on the balanced tree,   clock report at the
          also drives the serializer load and drain               divided clocks from phase-enabled gates   first tree and at sign-
          phase, 1.9 ns of skew against the 0.6 ns                at the leaves.                            off, both corners
          limit.
   DR-7   Flop divider, bypass mux and a clkbuf_8       high      Gate-based divided clocks and a designed  first clock tree run
          trunk put clk_adc at 4.6 to 5.5 ns and                  trunk, with a latency budget per tree.    against the latency
          clk_main at 3.7 to 4.4 ns at ss, over the                                                         budget
          3.5 and 3.0 ns caps.
   DR-8   A 16-cycle main reset stops clk_adc, and the  high      First three conversions of every lane     bench run
          front end still holds three conversions                 dropped after a main reset; phase         ``main_reset``, divider
          whose dithers the reset cleared. The first              counter held at 0, the divided clocks     phase simulation
          result after reset is placed 90 codes high.             restart at phase 0.
   DR-9   A ring reset clears the held words after the  high      Request, acknowledge and held words are   bench run ``ring_reset``
          main side took the request, which writes                cleared only synchronously once idle or
          zero to gain entry 0. A main reset clears               aborted; each side sees the other's
          the reply after the acknowledge, and zero               reset.
          returns as good data.
   DR-10  test_mode at the reset input still leaves     high      test_mode acts after the last             scan flush simulation
          the reset net on the last synchronizer flop,            synchronizer stage.
          a scan flop, so a 0 shifted into it clears
          about 3,000 flops during shift.
   =====  ============================================  ========  ========================================  ========================

3. Findings of the second review
================================

The five cases of the second review are listed below. Each held for the plan as it
stood.

.. table:: Second review

   =====  ============================================  ========  ========================================  ========================
   ID     Failing case                                  Severity  Fix                                       Covered by
   =====  ============================================  ========  ========================================  ========================
   SR-1   With a laser period of 100, coarse 99 and a   high      The event time is folded once into the    bench run
          calibrated fine time of 4153, the time is               laser period before the window            ``fold_window``
          409,657 and lands in bin 400 instead of bin             subtraction.
          0. A negative time is dropped instead of
          counted at the period's end.
   SR-2   In scan capture the ring flops run on         medium    The shift constraints set test_mode only  shift-mode timing at
          clk_main, so ring to main paths are                     and leave scan_en free, with no           both corners
          synchronous, yet no mode times them with                asynchronous groups, so capture paths
          hold. A 0.5 ns late receiving clock and a               are timed with hold.
          0.3 ns path capture the new value.
   SR-3   A 16-cycle main reset ends before the ring    high      After its reset each side ignores a       bench runs
          can withdraw a pending gain write, and the              request until it has seen it low. The     ``ring_reset`` and
          main side takes the stale request as new.               main reset minimum is 32 cycles, so the   ``main_reset``
                                                                  ring always sees it.
   SR-4   A rate read followed at once by another       medium    One outstanding packet. A packet that     bench run ``ring``
          packet collides with the delayed reply,                 arrives before the previous reply is
          since the ring has no flow control.                     discarded whole and counted in
                                                                  DISCARDED.
   SR-5   After a main reset alone, the main-domain     high      The ring sends its configuration again    bench run ``main_reset``
          configuration copies hold defaults while the            when it sees the main reset end, and
          ring registers still read as programmed.                acquisition resumes after the clear
                                                                  sweep if ACQUIRE is still 1.
   =====  ============================================  ========  ========================================  ========================

4. Changes after release
========================

Release 1.3 adds one change to the interface, made as an ECO on release 1.2's
final layout. Release 1.4, a new base built from the RTL, adds a second, which
prepares the block for a fix in metal alone. Both are listed below with the test
or run that covers each.

.. table:: Changes after release

   =====  ============================================  ========  ========================================  ========================
   ID     Case                                          Severity  Change                                    Covered by
   =====  ============================================  ========  ========================================  ========================
   CR-1   The host sees acquisition active in STATUS    medium    STATUS bit 3 DRAIN_BUSY, 1 from the page  bench run
          bit 2 but not whether a drain runs, so it               swap to the clk_main edge after the       ``drain_status``, with
          cannot tell from the ring when the readout              drain's last transfer, taken from a       the model judging bit 3
          of a frame has ended.                                   main-domain register through a two-       on every STATUS read
                                                                  stage synchronizer.
   CR-2   The host cannot tell metal revisions apart,   medium    IDENTITY bits 3:0 from four revision      run 19
          and a fix after tape-out cannot be made in              tie cells, 0 in the base, and spare
          metal alone, since the base has neither a               clusters within 150 um of every
          revision that metal can change nor spare                register (implementation
          cells.                                                  specification, section 12).
   =====  ============================================  ========  ========================================  ========================

5. Findings of the review of the metal-change plan
==================================================

The two cases of the review of release 1.4's plan are listed below. Each held for
the plan as it stood.

.. table:: Review of the metal-change plan

   =====  ============================================  ========  ========================================  ========================
   ID     Failing case                                  Severity  Fix                                       Covered by
   =====  ============================================  ========  ========================================  ========================
   MR-1   The floorplan computes the core from the      high      The outline is fixed at release 1.3's     run 20's floorplan
          synthesized cell area at 46%, and release               core and die, and the flow reports the    report
          1.2's core width lies about 0.08 um under               utilization that results
          the next site. The DRAIN_BUSY logic and the             (implementation specification,
          revision cells widen the core by one site,              section 8.1).
          and the die of 7,214,279 um2 leaves the
          specification's die area goal.
   MR-2   Spare outputs are left open and each          high      mcon counts among the masks that a        run 20's spare report
          revision cell's HI output is unused, so none            metal change alters, and the base
          of these pins has an mcon. Using a spare or             brings no met1 stub up (implementation
          raising a revision bit needs a new contact              specification, section 12.3).
          below met1, on a mask that a change list of
          met1 to met3 does not name.
   =====  ============================================  ========  ========================================  ========================

6. Reset defects found after release
====================================

Three defects of release 1.4's RTL lay where a reset or a ring word crosses
between clock domains. Each is listed below with its mend and the test that fails
on the RTL before the mend.

.. table:: Reset defects

   =====  ============================================  ========  ========================================  ========================
   ID     Failing case                                  Severity  Fix                                       Covered by
   =====  ============================================  ========  ========================================  ========================
   RD-1   A RATE read met by a main reset 9 to 18       medium    The ring entry sets a flag whenever it    bench run
          clk_cfg cycles after its data word answers              sees the main reset from the decode of a  ``main_reset``, which
          OK with the count, since the node takes the             main-domain, gain or RATE access to its   meets each such access
          lane's acknowledge before the ring sees the             reply, and such a reply is NOT_READY      with a main reset in
          reset and the ring entry copies its status.             with data word 0.                         every clk_cfg cycle
   RD-2   A reset inside the setup window of a gain     high      The bridge's request copies and gain      reset crossing
          write's edge changes the gain macro's                   request have no asynchronous reset. The   simulation, and the
          address or data while the write is                      ring's running flag samples its reset on  reset path check for
          enabled, or mixes the ring's request words,             clk_ring edges and the ring clears on it  the setup window
          and writes a word that the host did not                 (implementation specification,
          send.                                                   section 6).
   RD-3   A CHANNEL write landing within a clk_main     medium    The node raises channel_busy one clk_cfg  reset crossing
          cycle before a lane's first clk_adc edges               period before every change of its words,  simulation, which
          after a main reset, or a ring reset clear               and a lane loads only while the flag,     writes CHANNEL across
          near a lane's load, makes the lane take a               synchronized on clk_main, is low, and     the end of a main reset
          mix of old and new settings.                            keeps no conversion before its first      and across a ring reset
                                                                  load (implementation specification,
                                                                  section 7).
   =====  ============================================  ========  ========================================  ========================
