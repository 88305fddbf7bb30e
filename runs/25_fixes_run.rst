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
==============  ==============  ==============  ==============  ==============

Run 24 shared the machine with a clock step and a CI dry run. Run 25
shared it with bench, mutant and CI dry runs of one to eight threads.
