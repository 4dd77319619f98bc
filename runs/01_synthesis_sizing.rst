==================================
Run 01: first synthesis and sizing
==================================

1. Cause
========

The first full synthesis of the RTL (rate-counter width 16, flow/synth.tcl with
the ABC script that maps against a 12.5 ns delay target at the slow corner)
counted 50,230 cells against the plan's estimate of 37,000. The report lines
below are from that run.

::

   all cells                             50230
   macros                                   10
   buffers                                2347
   ties                                      2
   logic cells (no buffers, ties)        47871

Most of the difference comes from the delay mapping, which duplicates and sizes
logic on the paths that the target makes critical, and from the lanes and the
ring, which hold 52 channel-setting shadow bits per lane and the held words of
the handshakes beyond the plan's register estimate.

2. Fix
======

The rate-counter width is the sizing parameter, with a legal range of 12 to 16.
The width that comes nearest 37,000 cells is 12, and the RTL default was set to
it. A trial with the area script of ABC reached 37,315 cells at width 16, but its
histogram and multiplier paths came out at 10.6 to 11.2 ns with ideal wires
against 5.6 ns with the delay mapping, so the delay mapping was kept.

The table below compares the two widths.

.. table:: Sizing runs

   ==========================  ============  ============
   Figure                      Width 16      Width 12
   ==========================  ============  ============
   all cells                   50,230        46,394
   logic cells                 47,871        44,171
   buffers                     2,347         2,211
   ==========================  ============  ============

3. Unchecked
============

The count at width 12 remains 25% over the plan's estimate, which is within the
specification's ceiling of 74,000 cells. Synthesis merges equal flip-flops (part
of the LFSR state and dither history across lanes), which the equivalence check
has to follow.
