..
   ==========================================================================
   22_closure.rst
   Run 22: closure stage with the round on its own extraction
   ==========================================================================

=================================================
Run 22: Closure Stage with a Round on its Result
=================================================

Run 22 is ``make closure`` at 539858e in the main checkout, on run 19's
final database (build19), ten threads. It is the first run of the stage
with the limit and repair round on its own extraction
(``flow/scripts/eco_limits_round.tcl``), which section 5 of
``21_closure.rst`` tried by hand. It ran from 17:38 to 19:24, beside two
sign-off runs of the rtl group alone (two threads each) and a trial of the
ECO round (three threads).

1 Changes since run 21
======================

=========================================  ==============================================
Change                                     Run 21 finding
=========================================  ==============================================
A round after the stage's extraction:      three new fanout buffers of the repair came
limit step, setup repair (0.2 ns margin)   out at 303 to 315 fF once routed, and setup
and hold repair on that extraction, and    read -0.035 ns on one endpoint; a trial round
a route of the changed nets                cleared both to -0.004 ns
Changed nets found by their connections    a sized-up load kept its net's extraction only
only                                       by this
Layer adjustments in ``eco_route_begin``   one copy in place of three
=========================================  ==============================================

2 Closure stage
===============

The stage took 105.9 min (6,356 s, ``build/flow/stage_times.txt``). The
first part repeated run 21 exactly: the same leaf moves (71 leaves out of
the window, 61 moved, 10 stayed), the same repair and the same 287 nets
routed again, in detailed routes of 1,012, 989 and 966 s (antenna nets 5,
then 1, then none). Its extraction read -0.035 ns on one endpoint and the
three capacitance misses of run 21 (``fanout15961``, ``fanout15949``,
``fanout15946``, 300 to 310 fF). The round on that extraction::

   [INFO FLW-0273] 3 buffers for 3 pins over their slew or capacitance limits.
   [INFO RSZ-0094] Found 12 endpoints with setup violations.
   [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 11 instances.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   Timing after the limit step and repair, changed nets estimated
     slow max worst slack    0.173 ns   total negative slack      0.000 ns
     fast min worst slack    0.011 ns   total negative slack      0.000 ns
     slew misses 0   capacitance misses 0
   [INFO FLW-0214] ECO route: 90279 cells held in place, 44 nets to route again.

The route of the 44 nets took 945 s with no antenna net. The stage's
extraction of the result (``6_2``)::

   slow max worst slack   -0.017 ns   total negative slack     -0.017 ns
   slow min worst slack    0.128 ns   total negative slack      0.000 ns
   fast min worst slack    0.011 ns   total negative slack      0.000 ns
   slew misses 0   capacitance misses 1
   fanout15948/X                           0.30    0.32   -0.02 (VIOLATED)

and the comparison with the routed database::

   ECO COMPARE PASS: 0 cells moved, 66 untouched nets rewired, 169 cells changed (0.19%)

``fanout15948`` is a buffer of size 1 that the stage's first repair
added. Its net has the same nine connections in the database before the
round (``6_1_limited.odb``) and after it (``6_1_fill.odb``), so the round
did not change it; it read under 300 fF in the first extraction and 320
fF after the route of the round's nets beside it. A limit step that takes
only pins over the limit leaves such a pin. The ECO stage's round
(``flow/scripts/eco_timing_round.tcl``) adds a repair_design pass with
10% slew and capacitance margins for this reason; the closure stage was
not run again with it in this session.

3 Sign-off
==========

The sign-off command ran whole on the closure database at 7b14155, with
``-j 5 --record``, from 19:27 beside the ECO stage and its sign-off run
(``runs/22_signoff.txt``). It ended with SIGNOFF OPEN: 27 groups passed,
among them drc (3 of 3, 9,963 s; the command notes that it did not check
density and that the SRAM macros are black boxes), lvs (11 of 11),
routing, antenna, equiv (6 of 6), rtl (6 of 6), gatesim (22 of 22),
bench (16 of 16), mutants, clocks (22 of 22), ir (VDD 1.58 mV, 0.13%;
VSS 0.96 mV, 0.08%) and power (114.2 mW). Two are open, with their
pending rows:

- slack: setup -0.0169 ns at the slow corner on 1 of 26,365 endpoints,
  ``u_sequencer.u_arithmetic.quotient[42]`` to ``result[30]``; hold met
  at every corner (worst +0.0145 ns at the fast corner);
- electrical: ``fanout15948/X`` 324.5 fF against 300 fF at the slow
  corner (292 fF at the typical); no slew or fanout miss.

Both figures are those of the stage's own extraction (-0.017 ns and 320
fF). The project's checks on the database: the floorplan check passes
(54.2%), scan-shift passes (ten chains), spare_report passes, the
hand-off views of the base pass their three checks, and clock-report is
open at a core spread of 0.443 ns, as on run 20.

4 The Last Setup Path
=====================

The failing path (``runs/22_worst_path.png``) is 7.46 ns of logic from
``quotient[42]`` to ``result[30]``: the saturation of the quotient and
its negation, ``result <= negative ? -quotient_limited :
quotient_limited`` in the arithmetic unit. Its launch and capture clocks
share the trunk and the shared region's tree down to
``clkbuf_0_clock_region_net_shared_regs`` and part there, seven levels
of buffers each, so the derates of those levels are not removed as common
path. With the derates the launch clock reaches ``quotient[42]`` at
4.735 ns and the capture clock ``result[30]`` at 4.276 ns, and 0.354 ns
of that comes back as common-path pessimism, so the clocks cost the path
0.105 ns of its 8.51 ns. Its gates are spread over the die: from the database's DEF, the
first gates lie near (1,462, 918) um, the nand4 ``_190986_`` at (1,693,
918) um, and the nand3 gates ``_191077_`` and ``_191149_`` at (1,466,
461) and (1,487, 408) um. Those three single-size gates drive 41 to 49 fF
and take 0.50 to 0.84 ns each, 1.9 ns of the path. The causes are the
placement of the arithmetic unit's gates and the weak drivers of its long
nets, with 0.105 ns from the clock tree. Neither the closure
stage's repair nor its round buffered those nets within the margin; the
next attempts are a placement region for the arithmetic unit, or
buffering of those nets on the routed database.
