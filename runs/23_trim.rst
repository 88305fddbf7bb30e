..
   ==========================================================================
   23_trim.rst
   Run 23: trim stage on run 22's closure database
   ==========================================================================

===========================================
Run 23: Trim Stage on the Closure Database
===========================================

Run 23 is ``make trim`` in the main checkout with the stage's scripts
and Makefile as 0cb1095 committed them after the run, unchanged, on run
22's closure database
(build19), ten threads. It is the first run of the trim stage
(``flow/scripts/trim.tcl``), which follows the closure stage and whose
database sign-off now reads. It ran alone from 23:39 to 00:16.

1 Why a Stage of its Own
========================

Run 22's closure database missed in two places (``22_closure.rst``,
sections 3 and 4):

- setup -0.017 ns on one endpoint of the arithmetic unit, where three
  single-size gates (the nand4_1 ``_190986_`` and the nand3_1
  ``_191077_`` and ``_191149_``) drive 41 to 49 fF of wire to loads up to
  450 um away and take 1.9 ns of the path;
- ``fanout15948/X``, a buffer of size 1 driving a 1 mm net (loads from y
  = 913 to 1,888 um), 324.5 fF against 300 fF.

Neither can be sized away: the gates have no larger size, and the
closure stage's repair does not rebuffer, since its rebuffering strung
chains that routing then made slower. In runs 20 to 22 each repair's
estimate of the nets that it changed ran about 0.2 ns kinder than their
routes, because a resized or swapped cell changes many nets at once. A
buffer beside a slow driver changes only the driver's net, and its gain
(several tenths of a nanosecond a stage) is larger than that error. A
stage after the closure stage keeps the closure stage's key, so the
change is judged in 37 minutes rather than in the closure stage's 106.

2 The Stage
===========

``make trim`` copies the closure database, extracts it at sign-off's
corners (``eco_report.tcl``), and on that extraction:

1. buffers each pin over its slew or capacitance limit with a
   ``sg13g2_buf_8`` beside the driver taking all its loads
   (``eco_limits.tcl``, the closure stage's limit step);
2. reads the setup paths within 0.15 ns (50 paths, one an endpoint) and
   puts a ``sg13g2_buf_8`` beside each driver that is neither a buffer
   nor an inverter, takes at least 0.30 ns and drives at least 25 fF
   (``trim_paths.tcl``, at most 20 buffers);
3. repairs hold with the flow's margin, within each cell's footprint;
4. legalizes the new cells around the locked others, routes the changed
   nets alone, with antenna rounds and fill (``eco_finish.tcl``), and
   extracts the result again;
5. compares it with the closure database and fails if a kept cell moved,
   then writes the final report and GDS of the ``trim`` variant.

3 Result
========

The stage took 36.9 min (2,215 s, ``build/flow/stage_times.txt``). From
its log::

   Timing of the closure database
     slow max worst slack   -0.017 ns   total negative slack     -0.017 ns
     fast min worst slack    0.011 ns   total negative slack      0.000 ns
     slew misses 0   capacitance misses 1
   [INFO FLW-0272] Limit buffer 1 beside fanout15948/X (8 loads).
   [INFO FLW-0292] Trim buffer 1 beside _190986_/Y: 0.842 ns into 49.0 fF, path slack -0.017 ns, 1 loads.
   [INFO FLW-0292] Trim buffer 2 beside _191077_/Y: 0.499 ns into 40.6 fF, path slack -0.017 ns, 1 loads.
   [INFO FLW-0292] Trim buffer 3 beside _191149_/Y: 0.555 ns into 46.0 fF, path slack -0.017 ns, 1 loads.
   [INFO FLW-0292] Trim buffer 4 beside _191169_/Y: 0.328 ns into 42.4 fF, path slack -0.017 ns, 1 loads.
   [INFO FLW-0292] Trim buffer 5 beside _181889_/Y: 0.440 ns into 28.2 fF, path slack 0.141 ns, 1 loads.
   Timing after the trim, changed nets estimated
     slow max worst slack    0.173 ns   total negative slack      0.000 ns
     fast min worst slack    0.011 ns   total negative slack      0.000 ns
     slew misses 0   capacitance misses 0
   [INFO FLW-0214] ECO route: 90290 cells held in place, 12 nets to route again.

The hold repair found nothing to change. The detailed route of the 12
nets took 862 s with no violation and no antenna net. The stage's
extraction of the result::

   Timing of 6_1_fill
     slow max worst slack    0.173 ns   total negative slack      0.000 ns
     slow min worst slack    0.128 ns   total negative slack      0.000 ns
     fast min worst slack    0.011 ns   total negative slack      0.000 ns
     slew misses 0   capacitance misses 0

The route read the same as the estimate: the worst setup endpoint is now
elsewhere (+0.173 ns), so the 0.2 ns error of the earlier repairs did not
appear here. The comparison with the closure database: 6 new cells (one
limit buffer, five trim buffers), 6 new nets, none removed, none resized
and none moved. The trim buffers took the names ``eco_trim_buffer_1`` to
``_5`` with a number that the insertion appends.

4 Sign-off
==========

The sign-off command ran whole on the trim database at 0cb1095, with
``-j 5 --record``, from 00:16 to 02:32, beside the ECO stage and, from
01:47, the ECO revision's sign-off run (``runs/23_signoff.txt``). It
ended with **SIGNOFF PASS coded_analyzer: 29 passed**, the first pass of
the base revision. From its log and reports:

- slack (39 of 39): setup +0.173 ns at the slow corner (the stage's
  extraction read +0.173 ns), hold +0.0145 ns at the fast corner, the
  shift mode's worst setup +29.06 ns;
- electrical (19 of 19): no slew, capacitance or fanout miss;
- drc (3 of 3, 8,162 s; the command notes that density was not checked
  and that the SRAM macros are black boxes), lvs (11 of 11), routing (6
  of 6), antenna;
- equiv (6 of 6), rtl (6 of 6), gatesim (22 of 22), bench (16 of 16),
  coverage, mutants (2 of 2, the three equivalent control survivors);
- ir: VDD 1.585 mV (0.13%), VSS 0.962 mV (0.08%); power 114.18 mW;
- figures: 135,748 synthesized cells, 1.6626 mm2 of cells, 5.77 m of
  wire, 90,852 timed endpoints.

The project's checks on the trim database: ``make check_floorplan_final``
passes (54.2%), ``make scan-shift`` passes (ten chains), ``make
spare_report`` passes (24 spare flops), the base hand-off views pass
their three checks (``make handoff_views HANDOFF_REVISION=base``), and
``make clock-report`` stays open at a core spread of 0.443 ns, as on runs
20 and 22, since the trim does not touch the tree.

5 Limits of the Stage
=====================

- The stage's path report in its log (``7_1_trim.log``) shows the five
  worst paths of every group, so its head is the recovery group's; the
  core clock's paths are read from sign-off's report.
- The trim buffers' names carry a number that the insertion appends
  (``eco_trim_buffer_116066`` for the first).
- The hold repair after the buffers changed nothing; the fast corner's
  worst hold slack stays at +0.0145 ns, as on runs 20 and 22.
- The path reader takes every line with a load and a cell in brackets as
  a driver. An input port's line, ``(in)``, names no library cell, so a
  port path within the margin stops the stage with FLW-0294, and a
  macro's output within the margin would take a buffer like a gate's.
  Neither was within 0.15 ns on run 22's closure database, and the
  scripts stay as the signed run used them.
