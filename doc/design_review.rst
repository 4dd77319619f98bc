=============================
TCSPC digital back end: design review
=============================

1. Scope
========

The architecture plan was reviewed before design work, from the requirements and
the plan alone. Three reviews each searched one kind of fault across the whole
design: ordinary operation, limits with errors and mode changes, and the timing
and clock budgets. A second review of the plan followed and gave five more cases.
Every finding below comes with a failing case that was worked through by hand. The
fix is now part of the specification, and the last column names the testbench run
(``+test=NAME``) or flow run that covers it.

2. Findings of the first review
===============================

The ten findings of the first review are listed below.

.. table:: First review

   =====  =============================================  ========  ==================================================  =======================================
   ID     Failing case                                   Severity  Fix                                                 Covered by
   =====  =============================================  ========  ==================================================  =======================================
   DR-1   A three-deep coarse history read at the        high      A 16-deep per-cycle history of coarse count and     bench run ``slots``
          stitch stage has shifted the conversion out            page, read by each lane's phase flag when the
          by then. With a laser period of 200, slot 0            serializer holding register loads.
          gets coarse 101 and slot 3 gets 105, so every
          histogram is two copies 50 ns apart.
   DR-2   With the page tag taken per slot and the page  high      Page taken with the coarse count, from the cycle    bench run ``sync_phase``
          flipping between slots, slots 0 and 1 go to            that the phase flag names.
          the old page and slots 2 and 3 to the new one
          with old coarse times.
   DR-3   A drain that starts on the sync reads and      high      Bank ports steered by the event's page tag, drain   bench run ``sync_phase``
          clears bin 0 while old-frame events are still          and clear start 32 cycles after the swap.
          writing that page for up to 28 cycles.
   DR-4   Kept codes up to 3840 with code[11:8] as the   medium    Codes 0 to 3839 kept, segment = (code x 2185) >>    bench run ``segments``
          segment give segment 15 a single code, and             19, exact for every kept code.
          64 gain words are never read.
   DR-5   Event A, a dropped slot, then event B to the   medium    Write register, its copy and the compare stage      bench run ``forwarding``
          same bin: a copy that loads only on valid              load every cycle with a valid bit.
          events keeps an old count and B writes a
          wrong value.
   DR-6   A divider counter on an early clk_main tap     high      One phase counter on the balanced tree, divided     clock report at the first tree and at
          also drives the serializer load and drain              clocks from phase-enabled gates at the leaves.      sign-off, both corners
          phase, 1.9 ns of skew against the 0.6 ns
          limit.
   DR-7   Flop divider, bypass mux and a clkbuf_8        high      Gate-based divided clocks and clkbuf_16 trunks,     first clock tree run against the
          trunk put clk_adc at 4.6 to 5.5 ns and                 with a latency budget per tree.                     latency budget
          clk_main at 3.7 to 4.4 ns at ss, over the
          3.5 and 3.0 ns caps.
   DR-8   A 16-cycle main reset stops clk_adc, and the   high      First three conversions of every lane dropped       bench run ``reset_main``, divider
          front end still holds three conversions whose          after a main reset; phase counter held at 0, the    phase simulation
          dithers the reset cleared. The first result            divided clocks restart at phase 0.
          after reset is placed 90 codes high.
   DR-9   A ring reset clears the held words after the   high      Request, acknowledge and held words are cleared     bench run ``reset_ring``
          main side took the request, which writes zero          only synchronously once idle or aborted; each side
          to gain entry 0. A main reset clears the reply         sees the other's reset.
          after the acknowledge, and zero returns as good
          data.
   DR-10  test_mode at the reset input still leaves the  high      test_mode acts after the last synchronizer stage.   scan flush simulation
          reset net on the last synchronizer flop, a
          scan flop, so a 0 shifted into it clears about
          3,000 flops during shift.
   =====  =============================================  ========  ==================================================  =======================================

3. Findings of the second review
================================

The five cases of the second review are listed below. Each held for the plan as it
stood.

.. table:: Second review

   =====  =============================================  ========  ==================================================  =======================================
   ID     Failing case                                   Severity  Fix                                                 Covered by
   =====  =============================================  ========  ==================================================  =======================================
   SR-1   With a laser period of 100, coarse 99 and a    high      The event time is folded once into the laser        bench run ``fold``
          calibrated fine time of 4153, the time is              period before the window subtraction.
          409,657 and lands in bin 400 instead of bin
          0. A negative time is dropped instead of
          counted at the period's end.
   SR-2   In scan capture the ring flops run on          medium    The shift constraints set test_mode only and leave  shift-mode timing at both corners
          clk_main, so ring to main paths are                    scan_en free, with no asynchronous groups, so
          synchronous, yet no mode times them with               capture paths are timed with hold.
          hold. A 0.5 ns late receiving clock and a
          0.3 ns path capture the new value.
   SR-3   A 16-cycle main reset ends before the ring     high      After its reset each side ignores a request until   bench run ``reset_ring``,
          can withdraw a pending gain write, and the             it has seen it low. The main reset minimum is 32    ``reset_main``
          main side takes the stale request as new.              cycles, so the ring always sees it.
   SR-4   A rate read followed at once by another        medium    One outstanding packet. A packet that arrives       bench run ``ring``
          packet collides with the delayed reply,                before the previous reply is discarded whole and
          since the ring has no flow control.                    counted in DISCARDED.
   SR-5   After a main reset alone, the main-domain      high      The ring sends its configuration again when it      bench run ``reset_main``
          configuration copies hold defaults while the           sees the main reset end, and acquisition resumes
          ring registers still read as programmed.               after the clear sweep if ACQUIRE is still 1.
   =====  =============================================  ========  ==================================================  =======================================
