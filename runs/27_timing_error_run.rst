..
   ==========================================================================
   27_timing_error_run.rst
   Run 27: the base layout of the centred timing error
   ==========================================================================

==================================================
Run 27: Base Layout of the Centred Timing Error
==================================================

Run 27 is ``make trim`` in a clone of the project
(``/var/cache/coded_analyzer/run27``, its ``build`` a link to an empty
folder beside it) with the RTL of commit 53f8e30: run 26's RTL with the
timing error of the symbol tracker measured from the mean moving sum of
the last preamble repeat (Block Specification, section 5.3). The flow's
files are run 26's.

1 Placement Attempts
====================

The first two attempts stopped after placement, where the flow's timing
repair left the error register of port 1's tracker as the worst endpoint.
Run 26 had ended its placement at -0.574 ns on the match count.

==========  =====================================================  ==================
Commit      Structure of the timing error                          Placement, worst
==========  =====================================================  ==================
b919270     five moving sums, a three-input 33-bit sum, the        -2.355 ns
            centre's shifter behind a bypass, all in the cycle
            of the symbol
0215c8a     each sample's neighbour sum and order in the delay     -1.101 ns, and
            line, 2c loaded in the cycle of the phase decision     -1.140 ns on 2c
53f8e30     an error ready at each of stages 1 to 3, the centre    -1.283 ns on two
            as O and its shift, loaded with candidate 0's          endpoints, 0 after
            capture                                                the tree stage
==========  =====================================================  ==================

The path of 0215c8a's centre followed the phase decision's comparisons,
which were already the worst path of run 26. In 53f8e30 the only path over
the limit at placement ran from the capture strobe through the centre's
multiplexer, the shifter and a comparison, and 2.5 ns of it lay in two
wires of 99 and 187 fF. The tree stage's repair met setup on every
endpoint.
