..
   ==========================================================================
   25_fixes_run.rst
   Run 25: the base layout of the mended RTL
   ==========================================================================

=========================================
Run 25: Base Layout of the Mended RTL
=========================================

Run 25 is ``make trim`` in a clone of the project
(``/var/cache/coded_analyzer/run25``, its ``build`` a link to an empty
folder beside it) with the RTL of commit 42fb797, which mends the five
defects of the RTL freeze section of the README. Every stage runs again,
since the synthesis key follows the RTL. The flow's files are those of
release 1.0, so the stages, their settings and their thread counts are the
ones that built run 23's databases.

A first attempt (run 25a) started at 20:45:08 on the RTL before the end of
the resend window on a release. It was stopped at 21:23 during global
routing, when a unit bench found a slot written while it was kept for a
resend (``resend_release_tb``), and the run started again at 21:23:25 on
the mended RTL.

1 Stage Times
=============

The run's ``build/flow/stage_times.txt``, beside run 25a's and run 24's
(run 19's stages from a clean clone of ccd5182):

==============  ==============  ==============  ==============  ==============
Stage           Key             Run 25 (s)      Run 25a (s)     Run 24 (s)
==============  ==============  ==============  ==============  ==============
synthesis       69309eb4e7cf    168             135             299
floorplan       f8edc5871b9a    84              74              157
placement       421edc4601d7    725             839             1,400
tree            3ec4e470328d    561             719             1,692
global route    c396761b16f4    798             stopped         \-
detailed route  1fec73d6a958    1,120           \-              \-
final           46563b07f19c    207             \-              \-
closure         d205567909ae    2,080           \-              \-
trim            dc1d863576c4    990             \-              \-
==============  ==============  ==============  ==============  ==============

Run 24 shared the machine with a clock step and a CI dry run. Run 25
shared it with bench, mutant and CI dry runs of one to eight threads. The
whole run took 7,433 s (2 h 4 min) from synthesis to the trim database.
Global routing ended without overflow on 7.50 m of wire. The detailed
route left no violation. The final report's extraction gave setup +0.085 ns
and hold -0.066 ns, which the closure and trim stages repaired.

2 Sign-off
==========

The whole sign-off run on the trim database (``signoff run
signoff/coded_analyzer.toml -j 7 --record`` in the clone, at 0e23ead, from
03:36) failed two groups, each for a cause that the layout of the next RTL
mends:

- crossings: the release slot index from the host bridge reaches the
  sequencer's resend window (``recent``), which ends the window on a
  release of the recent slot. The crossing is qualified by the synchronized
  release toggle like the one into ``handed`` and was missing from that
  entry of ``signoff/coded_analyzer_checks.toml``; the entry now names
  both.
- electrical: the root of port 0's window history clock drove the 16
  buffers of the tree's lowest level, over the fanout limit of 8. The
  branches of that small tree are all shorter than the buffer distance, so
  the builder put no buffer at the inner branch points. The tree stage now
  splits every clock net over the limit into one more level of buffers
  (``flow/scripts/clock_fanout.tcl``).

The other groups passed: bench 17 of 17, gatesim 24 of 24, equiv, rtl,
lvs 11 of 11, routing, antenna, power, ir, slack 39 of 39, clocks, sdc and
mutants among them. The run's excerpt is ``runs/25_signoff.txt``. Run 25's
RTL is not the release's, because the candidate window of the next commit
changes the correlator, so run 25 was neither closed further nor given an
ECO revision.
