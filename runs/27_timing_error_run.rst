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

2 Stage Times
=============

The run's ``build/flow/stage_times.txt``, beside run 26's:

==============  ==============  ==============  ==============
Stage           Key             Run 27 (s)      Run 26 (s)
==============  ==============  ==============  ==============
synthesis       676366d86902    190             216
floorplan       137f81011a31    86              96
placement       60a310ed81b6    957             780
tree            f8ff5e152193    927             816
global route    5a34f041bd8b    1,070           916
detailed route  5e100ebf48fd    1,958           2,002
final           c4a070a92f36    273             237
closure         ae5caef14760    2,565           2,393
trim            d4ca2a942d3b    1,536           971
==============  ==============  ==============  ==============

The stages ran beside model runs, benches and probes of one to six
threads. Global routing ended without overflow on 7.84 m of wire, with
Metal2 and Metal3 at 37% of their resources, and the detailed route left
no violation. The closure stage's first extraction of the routed database
read setup -0.090 ns and fast hold -0.015 ns, with 6 slew and 3
capacitance misses.

3 Trim Stage
============

The first trim stage (key 855ad3e2a19b, 1,231 s) gave setup +0.049 ns and
fast hold +0.018 ns on its own extraction, with no slew or capacitance
miss. A whole sign-off run on it, stopped after 16 minutes when the trim
stage was to change, failed only the electrical group among the 12 groups
that had finished: the closure stage's limit buffer
``eco_limit_buffer_716682`` drove ten loads against the library's fanout
of 8, and ``u_record1``'s data output ``A_DOUT[27]`` read 64.78 fF against
64 fF, where the stage's extraction read 58.1 fF (sign-off takes the slow
corner's wires at 1.12 times the extraction). The trim stage now sources
``flow/scripts/trim_limits.tcl``, which splits each driver over its
fanout and buffers each record buffer output with a load 150 um or more
away. Its first three versions stopped on an error of their own (a
bracket, a pin name, and a net report that the stage cannot read back);
the fourth is the trim stage of 18a6f7c.

That stage added two fanout buffers (five of the ten loads of the limit
buffer, three of the six signal loads of ``fanout16618``), 31 buffers at
record buffer outputs with loads 152 to 240 um away, and 9 buffers beside
slow drivers of long nets, and routed 84 nets again. On its own extraction it
reads setup +0.037 ns, hold +0.191 ns at the slow corner and +0.015 ns at
the fast corner, with no slew or capacitance miss. Against the closure
database it counts 47 new cells, none moved, and 17 untouched nets rewired
(``7_0_trim_changes.rpt``).

4 Base Sign-off
===============

The whole sign-off run on the trim database (``signoff run
signoff/coded_analyzer.toml -j 5 --record`` in the clone, from 01:34)
had not ended when this record was written. At 02:42 every group that had
finished had passed, among them electrical (19 of 19), slack (39 of 39;
setup +0.037 ns slow, hold +0.031 ns fast, shift setup +29.25 ns), lvs,
power, ir, gatesim, rtl (7 of 7) and mutants, and the drc group was still
running.

5 ECO Revision
==============

``make eco-trim`` on the trim database started beside the sign-off run on
ten threads. It had not ended when this record was written, and no
sign-off run of the ECO revision was made.

6 Project Checks
================

In the clone on run 27's trim database, ``make check_floorplan_final``
(utilization 55.3% over the notched core), ``make spare_report`` (24 spare
flops) and ``make scan-shift`` passed. ``make clock-report`` failed its
functional slow corner: core clock registers 4.144 to 4.787 ns (0.643 ns
against 0.30 ns) and seven gate groups 0.105 to 0.143 ns from the free
registers (against 0.10 ns). The fast corner and the shift mode passed.
The hand-off views were not built for run 27.

7 Checks on the RTL
===================

On the RTL of 53f8e30, ``make four-state``, ``make trace-compare`` and
its fault run, ``make eco-trace-compare``, ``make mutant-proofs`` and its
fault run, ``make eco-bench``, ``make eco-decoder-depths``, ``make
capture-bench`` and ``make bench`` passed in the checkout. ``make
mutants`` on the RTL of e274d71, whose timing error differs from
53f8e30's only in where the centre loads, passed with the three known
survivors.

