..
   ==========================================================================
   20_closure.rst
   Run 20: the closure stage again on run 19's final database
   ==========================================================================

=======================================
Run 20: Closure Stage on Run 19's Final
=======================================

Run 20 ran the closure stage alone, on run 19's final database (same keys
up to the final stage), with main's closure inputs at 02c5ca5, in build19,
on 10 threads. It is the first closure run with the second version of the
clock leaf step (``runs/clock_leaves.rst``) and with the fixes below.

1 Changes since run 19's closure stage
======================================

==========================================  ==============================================
Change                                      Run 19 finding
==========================================  ==============================================
Leaf step judged on the global routes'      558 leaves moved on the stage's own extraction
arrivals, a move taken only into the        widened the report's spread from 0.513 to
window and within the unmoved registers'    0.608 ns
span (1f02706)
A moved leaf takes its feed only from a     ``clkbuf_leaf_176`` hung on ``clkbuf_leaf_173``'s
net without register loads                  net launched the worst path (-0.181 ns)
Nets whose pins the leaf step or the port   the repair read the moved leaves through their
buffers changed keep the placement          feeds' old extraction, and its estimate of
estimate (``eco_read_spef_except``)         -0.009 ns became -0.181 ns after routing
repair_design with 20% slew and             1 slew and 4 capacitance misses left by the
capacitance margins, setup repair with a    repair
0.03 ns margin
==========================================  ==============================================

2 Closure stage
===============

The stage took 63.5 min (3,812 s, ``stage_times.txt``), against 79.1 min
in run 19. Its lines::

   slow max worst slack   -0.486 ns   total negative slack     -1.726 ns    (routed database)
   [INFO FLW-0260] 71 core_clk leaves lie over 0.11 ns from the register mean of 4.482 ns.
   [INFO FLW-0266] Moved leaves must land within 4.376 to 4.591 ns.
   [INFO FLW-0263] Moved 61 clock leaves, 10 stayed; removed 52 idle clock buffers.
   [INFO FLW-0242] Port buffers: 2 ports met logic without a buffer.
   [INFO FLW-0268] slow extraction: 71 of 71 changed nets keep the placement estimate.
   [INFO RSZ-0038] Inserted 27 buffers in 60 nets.
   [INFO RSZ-0040] Inserted 2 buffers.
   [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 15 hold buffers.
   slow max worst slack    0.030 ns   (after repair, changed nets estimated)
   slew misses 1   capacitance misses 3
   [INFO FLW-0214] ECO route: 90209 cells held in place, 194 nets to route again.

Of the ten leaves that stayed, five share a net with a bank clock
(FLW-0267, four of them port 1's region leaves 181 to 184 at +0.22 to
+0.25 ns) and five found no feed within 400 um that brings them into the
window (FLW-0261, the latest at +0.337 ns).

The three detailed routes took 864, 840 and 919 s, the first for the
changed nets and one after each antenna round (6 nets, then 1, then
none). The comparison with the routed database::

   ECO COMPARE PASS: 0 cells moved, 79 untouched nets rewired, 123 cells changed (0.14%)

The stage's extraction of the result::

   slow max worst slack   -0.156 ns   total negative slack     -0.335 ns
   slow min worst slack    0.137 ns   total negative slack      0.000 ns
   fast min worst slack    0.011 ns   total negative slack      0.000 ns
   slew misses 1   capacitance misses 3

The repair's margins did not reach the slew and capacitance misses:
repair_design judges a net on its own estimate, which lies below the
extraction on these nets, and left the same four pins as in run 19's final
database (port 1's bank 3 ``A_DIN[18]``, the far mux's ``beat[93]``
register, ``hold15201/X`` and record buffer 1's ``B_DOUT[20]``). The limit
step of 287f8c2 (``eco_limits.tcl``) buffers the pins that the extraction
finds over their limits; a trial session on run 19's final database, with
the four changed nets on the placement estimate, took the misses to none
with the slack unchanged. It has not been through a closure run.

3 Clock report
==============

``make clock-report`` on the closure database (functional mode, slow
corner, global route parasitics) reads core clock registers from 4.376 to
4.819 ns, a spread of 0.443 ns against the 0.30 ns target (run 19's
closure database: 0.608 ns; its final database: 0.513 ns). Every gate's
registers lie within 0.080 ns of the free registers' mean (target 0.10),
and the port registers lie inside their windows. The shift mode and the
fast corner pass.

4 Project checks
================

On the closure database: four-state, trace-compare (all eleven cases),
scan-shift (all ten chains), spare_report and the floorplan check pass;
clock-report is open as above (``scripts/project_checks.sh`` from 12:49).
``make handoff_views HANDOFF_REVISION=base`` built the base views and
passed their three checks.

5 Sign-off
==========

The sign-off command ran on the closure database whole, with ``-j 4
--record`` from 12:48 at 3f2bfe3, beside the ECO stage, run 21's closure
stage and later the ECO revision's sign-off run. It ended at 15:26, in 2 h 38 min,
with SIGNOFF OPEN: 27 groups passed, among them DRC (3 of 3; the command
notes that density was not checked and that the SRAM macros are black
boxes), LVS (11 of 11), antenna, routing, equiv, gatesim (22 of 22), rtl,
mutants, clocks, power (114.2 mW) and ir, and only the slack and
electrical groups stayed open on their pending rows. The run's figures::

   setup_slack_ns=-0.15633 hold_slack_ns=0.014898 power_mw=114.19 cell_area_um2=1.6619e+06
   wire_length_um=5.7682e+06 timed_endpoints=90852

Setup missed by 0.156 ns on 4 of 26,365 endpoints (TNS -0.335 ns). The
worst path runs in the sequencer's arithmetic unit from ``quotient[53]``
to ``result[30]``. Its launch clock reaches the pin at 4.502 ns through
port 0's region tree and a delay pad (``clkpad_30514385``), its capture
clock at 4.276 ns through the shared region's tree, so 0.23 ns of skew
works against it, and two single-size gates on long wires
(``_190986_``, a ``nand4_1`` on 50 fF, 0.82 ns, and ``_191077_``, a
``nand3_1`` on 41 fF, 0.50 ns) take most of its logic time. The
electrical group kept the slew miss at port 1's bank 3 ``A_DIN[18]``
(0.614 ns, at most 0.595) and three capacitance misses (the far mux's
``beat[93]`` register 311.2 fF and ``hold15201/X`` 304.2 fF against
300 fF, record buffer 1's ``B_DOUT[20]`` 65.5 fF against 64 fF). The
group lines are in ``runs/20_signoff.txt``.
