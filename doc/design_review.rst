..
   ==========================================================================
   design_review.rst
   Findings of the design reviews and their tests
   ==========================================================================

=====================================
Coded PHY Analyzer: Design Review
=====================================

1 First review
==============

The plan was reviewed against the requirements alone, for ordinary operation,
for limits, errors and mode changes, and for its budgets. Each finding in the
following table was shown by a concrete failing case, and the plan was
corrected before the specification was written. The last column names the
bench run (doc/verification.rst section 3) or the flow run that covers it.

==  =====================================================  ========  ================================================  ==========================================
#   Failing case                                           Severity  Fix                                               Test or run
==  =====================================================  ========  ================================================  ==========================================
1   A failing candidate read zeros past the stored burst    high      A candidate fails at its header when TERM2 would  retries: S=8, L = 0, failing candidates
    up to the end given by its own misaligned length        end beyond the closed burst, and none decodes     with length 255; workload: four-candidate
    byte. An S=8 packet with L = 0 whose first three        past the last stored symbol (specification        packets; FIGURE analysis_overhead_cycles
    candidates passed the access address check with a       section 6.4).
    length of 255 took about 3,500 cycles.
2   A preamble image inside a packet restarted the          high      The correlator looks for a sync only when armed,  bursts: all-ones 37-byte payload (one
    capture. An all-ones 37-byte payload codes to the                 and a sync is accepted only when the previous     sync, CRC pass); bursts: back-to-back
    preamble pattern and overwrote FEC block 1 under the              packet has been handed over; otherwise it is an   S=8 packets at one sample a cycle with the
    decoder.                                                          overrun (section 5.2).                            correct start ranked fourth
3   The first candidate could read trace words before       high      While the burst is open a reader starts a word    workload and bursts at one sample a cycle
    they were written, or hold its banks so that the                  pair only after both words are written; the       and at 8 Msample/s (every record equal to
    writer never got one and the port stalled.                        written count advances on the bank write.         the model's); trace store unit bench
4   10-bit metrics could not hold branch metrics of full-   high      Each coded bit's cost saturates to 0 to 31, so    model assertion on every compared
    scale symbols; differences of 2,048 wrapped to a tie.             compared sums differ by at most 310.              difference in all runs; timing: full-scale
                                                                                                                        symbol frequencies
5   Port 0's far bank data crossed two macro rows, and      high      Routes go around macro rows in three vertical     global route with no overflow (next
    one row of four macros left 62 um for every north-                channels of stated width, with a corridor for     milestone); floorplan check in CI
    south net.                                                        port 0's far banks.
6   The hand-off LEF obstructed the notch, so the capture   high      The abstract gives the notched footprint on the   hand-off LEF check (next milestone)
    front end could not sit there or reach its pins.                  OVERLAP layer and leaves the notch free.
7   A burst without its last flag never closed.             medium    A burst also closes on a full store or after      bursts: burst cut without its last flag,
                                                                      ``IDLE_CYCLES`` without a sample, and the record  idle gap, normal packet
                                                                      gives the close code.
8   A synchronized ``host_rd_ready`` stayed high after a    medium    The full-slot count is kept in the host domain    host: polling in the cycle after each
    release, so a polling host read a slot being                      and updated at the edge that takes a release.     release
    written.
9   ECO flip-flops could join a clock leaf only past the    medium    Spare flip-flops are placed before clock tree     spare flip-flop report on the routed base
    fanout limit of 8.                                                synthesis as ordinary sinks on the scan chains.   (next milestone)
10  The unit estimates added to 36,800 cells, not 36,000.   medium    Corrected; the first synthesis counts each unit.  first synthesis run record
==  =====================================================  ========  ================================================  ==========================================

2 Second review
===============

A second reading of the plan gave four cases. Each is settled in the
specification and has a run.

==  =====================================================  ========  ================================================  ==========================================
#   Failing case                                           Severity  Fix                                               Test or run
==  =====================================================  ========  ================================================  ==========================================
1   A symbol phase fixed at the preamble drifts by 0.85     high      The trace follows the symbol timing by early and  timing: maximum-length S=8 all-ones
    symbol over a maximum-length packet at 50 ppm, and                late moving sums and moves its sampling point by  packets at +50 and -50 ppm
    the deviation of an all-ones payload reads about 21%              one sample when the error accumulates
    low.                                                              (section 5.3).
2   Reported frequencies scale with the square of the       high      The mean power P over the first 256 samples       timing: one packet at amplitudes 1 dB
    amplitude: a device 1 dB stronger showed 315 kHz for              after the preamble divides offset, deviation and  apart
    250 kHz.                                                          drift (sections 5.2 and 8).
3   After an overrun, no burst was open, so the             high      A dropped preamble opens a burst that is not      overrun: dropped all-ones packet whose
    correlator could sync inside the dropped packet's                 stored; the history is cleared when any burst     slot frees mid-packet
    all-ones payload once a slot freed.                               closes (section 5.2).
4   After a reset of one domain the host, which had to      high      Each hand-over carries its slot, the host domain  resets: core reset alone and host reset
    guess the slot, read every later record from the                  keeps the ordered list of full slots, and         alone, reads by ``host_rd_slot``
    wrong one.                                                        ``host_rd_slot`` gives the oldest.
==  =====================================================  ========  ================================================  ==========================================

3 Changes made while specifying
===============================

The following changes to the plan were made while writing the specification
and are covered by the runs named.

==================================================  ==========================================================================
Change                                              Reason and cover
==================================================  ==========================================================================
Candidate offset from the last pattern repeat       A mean over eight symbol frequencies is a shift, where ten repeats need a
(eight symbols) instead of ten repeats              division by 80 or a 640-sample history. Covered by the S=2 runs.
Analysis budget 20 L + 643 cycles, margin 357       The normalization by P brings four divisions and two ports may queue at
                                                    the shared arithmetic unit. Covered by the workload figure.
Records are written after the burst closes          K and the close code go into the record. Covered by every record check.
==================================================  ==========================================================================
