..
   ==========================================================================
   24_clean_signoff.rst
   Run 24: make signoff from a clean clone of ccd5182
   ==========================================================================

==============================================
Run 24: ``make signoff`` from a Clean Clone
==============================================

Run 24 is ``make signoff`` in a fresh clone of ccd5182
(``/var/cache/coded_analyzer/clean24/main``, its ``build`` a link to an
empty folder beside it), started at 05:38:51. The signed databases of
runs 19 to 23 were built stage by stage over several sessions. It was stopped at the end of
the session, before its closure stage ended, so it gave no sign-off
verdict. Run 24b's clock step (``24_clock_extraction.rst``) shared the
machine with it from 05:38 to 07:10 (one thread, then ten for its
detailed routes from 06:05), and a CI dry run from 08:36; the stage times
below include that load.

1 Stage Times
=============

The run's ``build/flow/stage_times.txt``, beside run 19's stages, which
built the final database that sign-off signed through run 23 with the
same keys:

==============  ==============  ==============  ==============
Stage           Key             Run 24 (s)      Run 19 (s)
==============  ==============  ==============  ==============
synthesis       327e48d26cb2    299             \-
floorplan       ee69d2f70e23    157             152
placement       ffadaf47d921    1,400           1,489
tree            89019f3bab48    1,692           1,521
global route    19cc47a425f3    2,073           1,825
detailed route  e33ff9d27599    4,159           4,276
final           4f5eb0c58ce5    558             397
==============  ==============  ==============  ==============

From the start to the final GDS the run took 10,338 s (2 h 52 min), of
which the tree and global route stages ran beside run 24b.

2 Same Keys, Same Results
=========================

Every stage key equals the stamp of main's build, whose databases are
run 19's final stage and, after it, runs 22 and 23. The clean run's
placement and tree databases (``3_place.odb`` and ``4_cts.odb``) are byte
for byte those of main's build. Its global route database differs by 340
bytes, while the stage's log matches main's line for line apart from the
times (the same repairs, 7,484,853 um of wire, -0.51 ns setup and +0.05
ns hold after repair). The detailed route log's violation counts and the
final report's 44 slack, area and count figures equal those of run 19's
final stage.

3 Where it Stopped
==================

The closure stage started at 08:35. By 10:17 its repair, its first route
with both antenna rounds, its limit step and that step's route had run,
and it was writing its report and GDS. The repair's log, the first
route's violation and antenna counts and the limit step's log equal run
22's closure stage line for line, apart from the times. The session's stop
ended the run there, before the trim and ECO stages and both sign-off
runs. To the final GDS the clean command takes about 2 h 52 min here and
the closure stage about 1 h 45 min, as in runs 19 and 22; the whole command
is still estimated, not measured, at about 8.7 h against its 6.5-hour
budget.
