..
   ==========================================================================
   21_closure.rst
   Run 21: closure stage with the limit step and a setup margin
   ==========================================================================

===========================================
Run 21: Closure Stage with Limit Step
===========================================

Run 21 ran the closure stage alone on run 19's final database, as run 20
did, from a worktree at a8c4a8b with its own build folder (build21, the
base results linked from build19), on six threads (``CLOSURE_CORES=6``).
It ran from 13:08 beside the base's and the ECO revision's sign-off runs
and the ECO stage, so the cores were oversubscribed for most of it. Its
database is not the signed one.

1 Changes since run 20
======================

=========================================  ==============================================
Change                                     Run 20 finding
=========================================  ==============================================
Limit step after the repair                1 slew and 3 capacitance misses that
(``eco_limits.tcl``)                       repair_design, judging on its own estimate,
                                           left in place
Setup repair margin 0.2 ns (was 0.03)      the estimate before routing was 0.19 ns kinder
                                           than the extraction after it
=========================================  ==============================================

2 Closure stage
===============

The stage took 102.8 min (6,169 s). The leaf step made the same moves as
in run 20 (71 leaves out of the window, 61 moved). Its lines after the
leaf step::

   [INFO RSZ-0038] Inserted 27 buffers in 60 nets.
   [INFO RSZ-0094] Found 76 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 9 buffers.
   [INFO RSZ-0051] Resized 37 instances: 37 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 15 hold buffers.
   [INFO FLW-0272] Limit buffer 1 beside hold15201/X (2 loads).
   [INFO FLW-0272] Limit buffer 2 beside u_port0.u_trace.u_far_mux.beat[93]$_DFFE_PN0P_/Q (3 loads).
   [INFO FLW-0272] Limit buffer 3 beside u_port1.u_trace.u_bank3.u_sram/A_DIN[18] (1 loads).
   [INFO FLW-0272] Limit buffer 4 beside u_record1.u_sram/B_DOUT[20] (1 loads).
   [INFO FLW-0273] 4 buffers for 4 pins over their slew or capacitance limits.
   slow max worst slack    0.174 ns   (after repair, changed nets estimated)
   fast min worst slack   -0.007 ns   total negative slack     -0.016 ns
   slew misses 0   capacitance misses 0
   [INFO FLW-0214] ECO route: 90180 cells held in place, 287 nets to route again.

The three detailed routes took 1,652, 1,460 and 1,524 s (5 antenna nets,
then 1, then none). The comparison with the routed database::

   ECO COMPARE PASS: 0 cells moved, 55 untouched nets rewired, 158 cells changed (0.18%)

The stage's extraction of the result::

   slow max worst slack   -0.035 ns   total negative slack     -0.035 ns
   slow min worst slack    0.128 ns   total negative slack      0.000 ns
   fast min worst slack    0.011 ns   total negative slack      0.000 ns
   slew misses 0   capacitance misses 3

The four pins of run 20 are within their limits. Three fanout buffers
are now over 300 fF (``fanout15961/X`` and ``fanout15949/X`` at 0.31 pF,
``fanout15946/X`` at 0.30 pF), which were not over their limit before the
stage. Setup went from -0.156 ns on 4 endpoints (run 20) to -0.035 ns on
one. The hold estimate before routing read -0.007 ns at the fast corner
after the limit step, since the hold repair ran before it; the extraction
after routing reads +0.011 ns.

3 Open
======

The three buffers over their capacitance limit are new. A Python session
of OpenROAD read the loads of their output nets from the stage's input
and output databases (``6_0_routed.odb`` and ``6_1_fill.odb``): none of
the three existed before the stage, and each drives 8 loads. Two of them
drive two ``wire`` buffers, two ``load_slew`` buffers and four antenna
diodes each, the third five registers, two clock gates and one
diode. They are buffers of the stage's repair_design (18 fanout misses
found, 27 buffers inserted), so the limit step read their new nets on the
placement estimate, before the route and before the antenna rounds added
diodes to them. The limit step therefore needs the routed wires: a second
limit step after the stage's extraction, with its own incremental route,
is the next change. The closure stage also counts a net as changed only
when its connections change now (6abbed1), so that a net whose loads the
repair sized up keeps its extraction in the limit step; that has not run
either.

4 Sign-off of slack and electrical
==================================

The sign-off command read run 21's database for its slack and electrical
groups alone (``--only slack,electrical -j 2 -D layout=<build21 closure
results>``, at 83e8e74, from 15:17). Setup missed by 0.035 ns on
one endpoint, the same path as run 20's worst (``quotient[53]`` to
``result[30]``), and hold passed (+0.0145 ns). The electrical group found
no slew miss, and capacitance misses only at the new fanout buffers:
``fanout15949/X`` 311.7 fF and ``fanout15946/X`` 302.9 fF in the
functional mode, and ``fanout15961/X`` 314.7 fF besides in the shift
mode. The other groups did not run, so run 21's database has no DRC, LVS
or routing verdict.

5 Limit round on the routed database
====================================

A limit round on the routed result was tried on a copy of run 21's
closure database (``6_1_fill.odb`` and its extraction), at 6abbed1's
scripts, on six threads from 15:28: a session that removes the fillers,
reads the extraction, runs the limit step and writes the database, then
the closure stage's finish session (route of the changed nets, antenna
rounds, fill) and its extraction::

   Routed database
     slow max worst slack   -0.035 ns   total negative slack     -0.035 ns
     slew misses 0   capacitance misses 3
   [INFO FLW-0272] Limit buffer 1 beside fanout15946/X (8 loads).
   [INFO FLW-0272] Limit buffer 2 beside fanout15949/X (8 loads).
   [INFO FLW-0272] Limit buffer 3 beside fanout15961/X (8 loads).
   Took 1440 seconds: detailed_route ...
   [INFO ANT-0002] Found 0 net violations.
   Timing of 6_1_fill
     slow max worst slack   -0.035 ns   total negative slack     -0.035 ns
     slow min worst slack    0.128 ns   total negative slack      0.000 ns
     fast min worst slack    0.011 ns   total negative slack      0.000 ns
     slew misses 0   capacitance misses 0

The round took 33 min, 24 of them in the detailed route of three nets.
The sign-off command's slack and electrical groups on its result (``-j
2``, from 16:06) found no slew or capacitance miss (the electrical group
failed only on its pending row, which nothing failed under), and setup
at -0.035 ns on one endpoint, as before.

A second round on that result, from 16:06, added a setup and hold repair
on the extraction (``repair_timing -setup -setup_margin 0.05``, then hold
with the stage's margin). The repair met the last endpoint with four pin
swaps and inserted two hold buffers::

   After repair, changed nets estimated
     slow max worst slack    0.130 ns   total negative slack      0.000 ns
     fast min worst slack    0.011 ns   total negative slack      0.000 ns
   Took 1427 seconds: detailed_route ...
   [INFO ANT-0002] Found 0 net violations.
   Timing of 6_1_fill
     slow max worst slack   -0.004 ns   total negative slack     -0.004 ns
     slow min worst slack    0.156 ns   total negative slack      0.000 ns
     fast min worst slack    0.011 ns   total negative slack      0.000 ns
     slew misses 0   capacitance misses 0

The sign-off command's slack and electrical groups on this result (``-j
3``, from 16:42) read setup -0.0039 ns on one endpoint (``quotient[42]``
to ``result[30]``), hold +0.0145 ns, and no slew or capacitance miss (the
electrical group failed only on its pending row). The route of the
changed nets took 0.134 ns of the estimate's slack back, about as much as after the stage's first repair (0.17 to 0.19 ns).
The closure stage now runs one such round after its extraction
(``eco_limits_round.tcl``): the limit step, then setup repair with a
0.2 ns margin and hold repair on the extraction, and routes the changed
nets again only when the round changed any. The stage has not run with
it.
