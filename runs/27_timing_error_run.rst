..
   ==========================================================================
   27_timing_error_run.rst
   Run 27: both revisions of the centred timing error
   ==========================================================================

===========================================================
Run 27: Both Revisions of the Centred Timing Error
===========================================================

Run 27 is ``make trim`` in a clone of the project
(``/var/cache/coded_analyzer/run27``, its ``build`` a link to an empty
folder beside it) with the RTL of commit 53f8e30: run 26's RTL with the
timing error of the symbol tracker measured from the mean moving sum of
the last preamble repeat (Block Specification, section 5.3). The flow's
files are run 26's, with the trim stage of 18a6f7c. The first build was
no longer at hand when its sign-off was to be run again, so every stage
was built once more in a fresh clone of c0a5e22, whose stage inputs are
those of 18a6f7c. On a new machine, both revisions were built a
third time in a fresh clone of 5ac30e7, with the same stage keys, and the
ECO revision was signed off there (section 5).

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

The stage times of the three builds (``build/flow/stage_times.txt``)
are given beside run 26's in the following table.

==============  ==============  ==============  ==============  ==============  ==============
Stage           Key             First (s)       Rebuild (s)     Third (s)       Run 26 (s)
==============  ==============  ==============  ==============  ==============  ==============
synthesis       676366d86902    190             257             199             216
floorplan       137f81011a31    86              155             108             96
placement       60a310ed81b6    957             1,326           921             780
tree            f8ff5e152193    927             1,042           706             816
global route    5a34f041bd8b    1,070           1,614           974             916
detailed route  5e100ebf48fd    1,958           3,779           1,636           2,002
final           c4a070a92f36    273             425             233             237
closure         ae5caef14760    2,565           4,542           2,110           2,393
trim            d4ca2a942d3b    1,536           3,021           1,376           971
==============  ==============  ==============  ==============  ==============  ==============

The rebuild gave every stage the key of the first build. Its closure
stage's first extraction and its trim database read the same slacks as
the first build's, given below. Its stages took 1.1 to 2.0 times as long
as the first build's on the same thread counts. The rebuild's placement
and tree stages ran beside a CI dry run, and its closure stage beside the
two trace comparisons.

The third build ran on a new machine, in a fresh clone of 5ac30e7,
whose stage inputs are those of c0a5e22. Every stage took the key of the
first build, and synthesis to the trim database took 8,263 s, its
placement beside a CI dry run and its other stages alone. Its closure
stage's first extraction and its trim database read the same slacks as
the first build's, and its trim stage again counted 47 new cells against
the closure database.

The first build's stages ran beside model runs, benches and probes of
one to six threads. Global routing ended without overflow on 7.84 m of
wire, with Metal2 and Metal3 at 37% of their resources, and the detailed route left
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

The first whole sign-off run on the first build's trim database, from
01:34, had passed every group that had finished when it was stopped with
the drc group still running. On the rebuild, a run started without ``make
cases`` failed the design and bench groups on the missing
``build/cases`` and was stopped after ten minutes. The whole run after
``make cases`` (``signoff run signoff/coded_analyzer.toml -j 5 --record``
in the clone at c0a5e22, from 19:06 to 21:19) gave SIGNOFF PASS with 29
groups passed (``27_signoff.txt``). Its figures are given in the
following table.

==============================  ======================================================
Item                            Run 27's base sign-off
==============================  ======================================================
setup, slow corner              +0.037 ns, port 1's trace bank 4 to the far
                                multiplexer's capture register (bit 44)
hold, fast corner               +0.031 ns, port 0's trace bank 3 address
shift mode                      setup +29.25 ns, hold +0.031 ns
rtl                             7 of 7; 10 of 43,794 compare points rest on 20,000
                                random cycles
mutants                         2 of 2, 29 of 30 and 18 of 20, the three known
                                survivors
static drop                     VDD 1.41 mV (0.12%), VSS 1.09 mV (0.09%)
power                           118.67 mW
==============================  ======================================================

5 ECO Revision
==============

``make eco-trim`` on the rebuilt trim database ran beside the base's
sign-off run. The ECO stage took 6,050 s on ten threads. Its count
against the base passed at 1.37% (1,059 cells added, 198 removed, 33
resized and 18 renamed, none moved without a change of type, 745
untouched nets rewired), and its own extraction read setup -0.106 ns on
one path and fast hold +0.016 ns. The ECO trim stage put no base cell
back, since none had moved, found no pin over its limit and no fanout or
macro output to buffer, and placed two buffers beside slow drivers of
long nets on that path (0.39 and 0.44 ns into 26 and 31 fF), routing four
nets again. On its own extraction it reads setup +0.044 ns and hold
+0.189 ns at the slow corner and +0.016 ns at the fast corner, and its
count against the ECO stage's database found two cells added and none
moved. The ECO trim stage took 2,181 s on ten threads. Against the base
the revision counts 1,310 cells added, removed, resized or renamed
(1.37%), none moved without a change of type, and 746 untouched nets
rewired (``7_3_count.rpt``). ``make eco-trim-frozen`` wrote the sign-off
configuration's frozen table from that count.

The first whole sign-off run of the ECO revision (``signoff run
signoff/coded_analyzer_eco.toml -j 8``, from 21:18) was stopped before it
ended, with the 21 groups that had ended passed.

On the third build, ``make eco-trim`` ran on the new machine, beside the
base's hand-off views for its first six minutes: the
ECO stage (key 2f36843b5cf0) took 2,986 s and the ECO trim stage (key
54e887c42cfb) 1,129 s, on ten threads. Both gave the keys of the earlier
build, the same extraction slacks (setup +0.044 ns, hold +0.189 ns slow
and +0.016 ns fast) and the same count against the base (1,310 cells,
1.37%, none moved, 746 untouched nets rewired). ``make eco-trim-frozen``
wrote a frozen table identical to the committed one. After ``make
eco-cases``, the whole sign-off run ``signoff run
signoff/coded_analyzer_eco.toml -j 12 --record``, in the clone at
5ac30e7, ran from 09:53 to 11:00 and gave SIGNOFF PASS with 30 groups
passed (``27_eco_signoff.txt``); drc was the last group to end, after
4,014 s. Its figures are given in the following table.

==============================  ======================================================
Item                            Run 27's ECO sign-off
==============================  ======================================================
setup, slow corner              +0.044 ns, port 1's trace bank 4 to the far
                                multiplexer's capture register (bit 43)
hold, fast corner               +0.031 ns, port 0's trace bank 3 address
shift mode                      setup +29.24 ns, hold +0.031 ns
rtl                             7 of 7 against the patched RTL; 10 of 43,833
                                compare points rest on 20,000 random cycles
mutants                         2 of 2 on the patched RTL, 29 of 30 and 18 of 20,
                                the three known survivors
frozen                          6 of 6
static drop                     VDD 1.41 mV (0.12%), VSS 1.09 mV (0.09%)
power                           118.71 mW
size                            74,767 logic cells, buffers and ties aside;
                                1.740 mm2 of cells
==============================  ======================================================

6 Project Checks
================

On the rebuilt trim database, ``make check_floorplan_final`` (utilization
55.3% over the notched core), ``make spare_report`` (24 spare flops) and
``make scan-shift`` (all ten chains, 13,099 flops) passed, as they had on
the first build. ``make clock-report`` failed its functional slow corner
as before: core clock registers 4.144 to 4.787 ns (0.643 ns against
0.30 ns) and seven gate groups 0.105 to 0.143 ns from the free registers
(against 0.10 ns). The fast corner and the shift mode passed. The base
revision's hand-off views were built with their LEF, TopMetal2 and timing
view checks passing. On the ECO trim database, ``make
eco-trim-scan-shift`` passed on all ten chains, and the ECO revision's
hand-off views were built with their LEF, TopMetal2 and timing view
checks passing. On the third build, both revisions' hand-off views
were built again with the same three checks passing, and ``make
eco-trim-scan-shift`` passed again; the project checks of the base were
not run again there.

7 Checks on the RTL
===================

On the RTL of 53f8e30, ``make four-state``, ``make trace-compare`` and
its fault run, ``make eco-trace-compare``, ``make mutant-proofs`` and its
fault run, ``make eco-bench``, ``make eco-decoder-depths``, ``make
capture-bench`` and ``make bench`` passed in the checkout. ``make
mutants`` on the RTL of e274d71, whose timing error differs from
53f8e30's only in where the centre loads, passed with the three known
survivors. At c0a5e22, whose RTL is that of 53f8e30, ``make
trace-compare`` (ten of twelve cases differ, each at a listed change or
after a reset) and ``make eco-trace-compare`` (every difference a record
word 15 value or a decision at a tie) passed again beside the rebuild,
and a CI dry run of ``.ci/run`` with an empty HOME passed in 18 minutes
(21 minutes at c2124bd, beside the ECO revision's sign-off run).

8 Stage Keys
============

In the clone at c0a5e22, after both stages had ended, ``make -n trim``
had nothing to do, and ``make -n eco-trim`` found nothing to do for the
ECO synthesis, ``eco-stage`` and ``eco-trim-stage``, so every stage key of
both revisions matches the stamp of the database that it built. In the
clone at 5ac30e7, after the third build and the ECO sign-off run, ``make
-n trim`` and ``make -n eco-trim`` again had nothing to do. The commit
that adds this record changes no stage input.
