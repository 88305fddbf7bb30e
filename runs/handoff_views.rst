..
   ==========================================================================
   handoff_views.rst
   Hand-off views of runs 11 to 20, both revisions
   ==========================================================================

==============================================
Hand-off Views of Runs 11, 18, 19 and 20
==============================================

1 Run 11
========

The hand-off views of the base revision were built from run 11's final
database (sign-off at commit 958201c) with the revision targets of
``flow/handoff.mk``, on two threads, and the three checks of the views were
shown rejecting their faults::

   make handoff_views HANDOFF_BASE_RESULTS=<run 11>/flow/results/ihp-sg13g2/coded_analyzer/base
   make handoff_faults HANDOFF_REVISIONS=base HANDOFF_BASE_RESULTS=...

Each view was built in a session of its own. The wall times are given in
the following table, as ``build/handoff/base/build_times.txt`` records them.

==========================  ========
View                        Time (s)
==========================  ========
GDS (copy)                  0.5
LEF abstract                32.9
Slow Liberty and SPEF       108.7
Typical Liberty and SPEF    110.9
Fast Liberty and SPEF       85.5
Netlists                    9.4
Functional SDC              53.1
Shift SDC                   51.5
All, with the three checks  461
==========================  ========

The hand-off LEF check passed (26 sample pins of each port reachable from
the notch), the TopMetal2 check found no shape on layer 134, and the
timing view check passed. The functional SDC is byte for byte the one that
the previous hand-off target wrote from the same database.

The timing view check compares the clock-to-output of every output at the
least load of its table, and each clock's insertion delay, across the three
views. It printed::

   clock      figure                                slow             typ            fast   fast/slow
   core_clk   clock-to-output, 16 pins    3.350 -  4.805  2.160 -  3.195  1.504 -  2.293 0.44 - 0.48
              min insertion                        2.751           1.784           1.242        0.45
              max insertion                        4.816           3.414           2.553        0.53
   host_clk   clock-to-output, 38 pins    1.279 -  1.801  0.814 -  1.121  0.565 -  0.753 0.41 - 0.45
              min insertion                        0.861           0.556           0.393        0.46
              max insertion                        1.314           0.839           0.590        0.45
   ring_clk   clock-to-output, 10 pins    1.018 -  1.522  0.668 -  0.968  0.472 -  0.659 0.43 - 0.46
              min insertion                        0.648           0.433           0.311        0.48
              max insertion                        0.792           0.528           0.379        0.48
   TIMING VIEW CHECK PASSED

Its fault is the hazard that it guards against. A fast view written in
one session with the slow and the fast corner loaded, as the fault target
writes it, kept the fast insertion delay but took clock-to-output of 3.51
to 5.01 ns on the core clock, 1.29 to 1.81 ns on the host clock and 1.26
to 1.90 ns on the ring clock, above the slow view's, and the slow corner's
1.08 V and 125 C. The check rejected it with 129 misses, one for each of
the 128 clock-to-output tables and one for the conditions. The fault takes
90 s. The hand-off LEF check rejected the stock abstract (obstructions over
the notch on Metal1 to TopMetal1), and the TopMetal2 check a copy of the
GDS with one 10 um square of TopMetal2.

A slow view written with the clock uncertainty set to zero was identical
to the delivered one, so the views carry no uncertainty. They carry no
derate either, since the corner script removes it. The mean register clock
arrival measured without the SDC's driving cell at the clock ports was
3.38, 0.92 and 0.78 ns for the core, host and ring clock at the slow
corner, against 3.74, 1.08 and 1.06 ns with it at sign-off.

The ECO revision's views were not built, because the ECO stage had not yet
written a final database. ``make handoff`` fails on that revision until it
has one, after building the base's views.

2 Run 18
========

Run 18 (edges floorplan) is the base from which the views are now built.
Its views were built from its final database (sign-off at f697df1) with
the revision targets of ``flow/handoff.mk`` at 76d004d, on two threads a
session::

   make handoff_views HANDOFF_REVISION=base

The wall times are given in the following table, as
``build/handoff/base/build_times.txt`` records them. The build shared the
machine with sign-off's DRC and LVS runs (load average about 19), and took
771 s against run 11's 461 s.

==========================  ========
View                        Time (s)
==========================  ========
GDS (copy)                  0.2
LEF abstract                35.3
Slow Liberty and SPEF       137.8
Typical Liberty and SPEF    145.9
Fast Liberty and SPEF       150.9
Netlists                    15.7
Functional SDC              104.2
Shift SDC                   154.0
All, with the three checks  771
==========================  ========

The abstract dropped the 15 notch blockages and obstructions and gave the
notch from (2,319.2, 1,338) um to the northeast corner. The hand-off LEF
check passed (26 sample pins of each port reachable from the notch), the
TopMetal2 check found no shape on layer 134, and the timing view check
passed. The LEF, both netlists and the functional SDC are byte for byte
those that the project's hand-off check wrote from the same database
during run 18's sign-off. The timing view check printed::

   clock      figure                                slow             typ            fast   fast/slow
   core_clk   clock-to-output, 16 pins    4.636 -  5.605  2.924 -  3.507  2.009 -  2.360 0.42 - 0.46
              min insertion                        1.220           0.778           0.543        0.45
              max insertion                        4.657           2.975           2.065        0.44
   host_clk   clock-to-output, 38 pins    1.319 -  2.436  0.845 -  1.493  0.592 -  0.970 0.40 - 0.45
              min insertion                        0.951           0.612           0.432        0.45
              max insertion                        1.288           0.834           0.589        0.46
   ring_clk   clock-to-output, 10 pins    1.906 -  2.375  1.233 -  1.499  0.866 -  1.018 0.43 - 0.47
              min insertion                        1.220           0.796           0.563        0.46
              max insertion                        1.507           0.982           0.692        0.46
   TIMING VIEW CHECK PASSED

The three checks were shown rejecting their faults on run 18's views, each
fault read from the build above and written to a work folder of its own.
The fast view written with both corners loaded took about 100 s and was
rejected with 129 misses, one for each of the 128 clock-to-output tables
and one for its 1.08 V and 125 C. Its clock-to-output was 4.74 to 5.69 ns
on the core clock, 1.37 to 2.53 ns on the host clock and 1.96 to 2.52 ns
on the ring clock, above the slow view's, with the fast insertion delay
kept::

   core_clk   clock-to-output, 16 pins    4.636 -  5.605  2.924 -  3.507  4.744 -  5.692 1.00 - 1.05
   TIMING VIEW CHECK FAILED: 129 misses

The hand-off LEF check, run by its own command on the stock abstract that
the build kept (the fault target would rebuild the delivered LEF first),
rejected run 18's stock abstract with 61 misses (obstructions in the notch
on Metal1 to TopMetal2, an obstruction on TopMetal2, no outline on
OVERLAP, and each of the 52 sample pins without access from the notch).
The TopMetal2 check rejected a copy of the GDS with one 10 um square of
TopMetal2 from (1,779, 1,110) um.

Against run 11's views, the core clock's least insertion fell from 2.75
to 1.22 ns at the slow corner and its largest from 4.82 to 4.66 ns, and the
sample inputs' hold rose from at most 2.59 to 3.53 ns. The integration
notes give run 18's figures in full.

3 ECO revision of run 18
========================

The ECO revision's views were built from the ECO stage's database on run
18's final database (``runs/eco_stage.rst``, section 10, branch eco_names at
da82a30), on two threads a session, while the tree stage of run 19 ran::

   make handoff_views HANDOFF_REVISION=eco

The wall times are given in the following table, as
``build/handoff/eco/build_times.txt`` records them.

==========================  ========
View                        Time (s)
==========================  ========
GDS (copy)                  0.1
LEF abstract                33.7
Slow Liberty and SPEF       123.0
Typical Liberty and SPEF    102.2
Fast Liberty and SPEF       106.2
Netlists                    11.3
Functional SDC              70.1
Shift SDC                   75.0
==========================  ========

The abstract has the base's notch, (2,319.2, 1,338) um to the northeast
corner, and the three checks passed (HAND-OFF LEF CHECK PASSED, TOPMETAL2
CHECK PASSED, TIMING VIEW CHECK PASSED). The timing views differ from the
base's by at most 2 ps in the figures that the check prints, as the ECO
touches no clock cell and no port's first or last stage::

   core_clk   clock-to-output, 16 pins    4.636 -  5.603  2.924 -  3.506  2.009 -  2.360 0.42 - 0.46
              min insertion                        1.220           0.778           0.543        0.45
              max insertion                        4.656           2.975           2.065        0.44

The faults were not run again on the ECO views: the checks are the same
scripts as for the base's.

4 Run 19's closure database
===========================

The base revision's views were built from run 19's closure database, the
signed one, at 5b2da81 on two threads a session, beside the closure
database's sign-off run::

   make handoff_views HANDOFF_REVISION=base

The wall times are given in the following table, as
``build/handoff/base/build_times.txt`` records them.

==========================  ========
View                        Time (s)
==========================  ========
GDS (copy)                  0.3
LEF abstract                36.1
Slow Liberty and SPEF       116.1
Typical Liberty and SPEF    110.0
Fast Liberty and SPEF       113.7
Netlists                    13.4
Functional SDC              80.2
Shift SDC                   71.6
==========================  ========

The abstract has the notch at (2,319.2, 1,338) um to the northeast
corner, and the three checks passed. The timing view check printed::

   clock      figure                                slow             typ            fast   fast/slow
   core_clk   clock-to-output, 16 pins    4.767 -  5.568  3.002 -  3.542  2.059 -  2.443 0.42 - 0.46
              min insertion                        1.224           0.781           0.546        0.45
              max insertion                        4.824           3.059           2.105        0.44
   host_clk   clock-to-output, 38 pins    1.380 -  2.669  0.878 -  1.621  0.611 -  1.047 0.39 - 0.45
              min insertion                        0.969           0.622           0.438        0.45
              max insertion                        1.264           0.813           0.571        0.45
   ring_clk   clock-to-output, 10 pins    1.803 -  1.933  1.167 -  1.278  0.818 -  0.912 0.45 - 0.47
              min insertion                        1.136           0.750           0.535        0.47
              max insertion                        1.381           0.909           0.649        0.47
   TIMING VIEW CHECK PASSED

The core clock's largest insertion rose from run 18's 4.657 to 4.824 ns
at the slow corner. The integration notes kept run 18's figures until
run 20's views (section 5).

5 Run 20's closure database, both revisions
===========================================

The base revision's views were built from run 20's closure database, now
the signed one, on two threads a session, beside that database's sign-off
run and the ECO stage::

   make handoff_views HANDOFF_REVISION=base

The wall times are given in the following table, as the third set of lines
in ``build/handoff/base/build_times.txt`` records them.

==========================  ========
View                        Time (s)
==========================  ========
GDS (copy)                  0.3
LEF abstract                38.1
Slow Liberty and SPEF       108.9
Typical Liberty and SPEF    114.6
Fast Liberty and SPEF       115.4
Netlists                    11.8
Functional SDC              72.7
Shift SDC                   53.8
==========================  ========

The abstract has the notch at (2,319.2, 1,338) um to the northeast
corner, and the three checks passed. The LEF is byte for byte that of
run 18's views, so the pins and supply straps are unchanged. The timing
view check printed::

   clock      figure                                slow             typ            fast   fast/slow
   core_clk   clock-to-output, 16 pins    4.768 -  5.566  3.002 -  3.540  2.059 -  2.442 0.42 - 0.46
              min insertion                        1.224           0.781           0.546        0.45
              max insertion                        4.759           3.004           2.058        0.43
   host_clk   clock-to-output, 38 pins    1.380 -  2.665  0.879 -  1.619  0.611 -  1.046 0.39 - 0.45
              min insertion                        0.969           0.622           0.438        0.45
              max insertion                        1.264           0.813           0.572        0.45
   ring_clk   clock-to-output, 10 pins    1.805 -  1.933  1.168 -  1.278  0.819 -  0.912 0.45 - 0.47
              min insertion                        1.138           0.751           0.536        0.47
              max insertion                        1.382           0.910           0.649        0.47
   TIMING VIEW CHECK PASSED

The core clock's largest insertion at the slow corner is 4.759 ns, against
4.824 ns on run 19's closure database (section 4). The integration notes
now give the figures of these views.

The integration notes also rest on four readings of the same database
outside the hand-off target. Each reading was shown once to catch a fault.

* The pins and supply straps were read from the LEF, and the 155 signal
  pins compared with the database's DEF. A copy of the LEF with
  ``core_clk`` moved by 1 um gave one difference.
* The 337 VDD and 331 VSS feed points of the supply configuration were
  each found on a TopMetal1 strap of their own net. With the two nets
  exchanged, none was.
* The DEF holds 304,023 routing statements on Metal1, each a single via,
  and no Metal1 wire. The same count found 494,239 wires on Metal2.
* The mean register arrival without the clock ports' driving cell was
  measured in one session per corner on the database and the slow or fast
  view's parasitics (55 and 64 s, one thread). With the driving cell put
  back, the same sessions gave sign-off's means (4.394, 1.207 and 1.571 ns
  at the slow corner) to 0.1 ps.

The ECO revision's views were then built from the ECO stage's database on
run 20's closure database, on two threads a session::

   make handoff_views HANDOFF_REVISION=eco

The wall times are given in the following table, as
``build/handoff/eco/build_times.txt`` records them.

==========================  ========
View                        Time (s)
==========================  ========
GDS (copy)                  0.2
LEF abstract                31.7
Slow Liberty and SPEF       103.4
Typical Liberty and SPEF    143.1
Fast Liberty and SPEF       142.4
Netlists                    15.3
Functional SDC              84.7
Shift SDC                   77.3
==========================  ========

The three checks passed, and the LEF is byte for byte the base's. The
timing view check printed for the core clock::

   core_clk   clock-to-output, 16 pins    4.768 -  5.574  3.003 -  3.545  2.059 -  2.445 0.42 - 0.46
              min insertion                        1.224           0.781           0.546        0.45
              max insertion                        4.753           3.000           2.056        0.43

A comparison of the two revisions' Liberty views found the same 625 table
values in each corner, of which 360 (slow), 357 (typical) and 314 (fast)
differ. The largest difference is 31 ps at the slow corner, in the setup
of ``scan_en`` against the core clock, and 26 ps on the functional ports
(the setup of ``p1_sample_i[8]``). The same comparison of the base's views
with themselves found no difference. The logical netlists hold the same
12,669 flip-flops, of which 18 spare flip-flops of the base are the ECO
revision's tie registers, and the two tie-rule cells are ``sg13g2_tiehi``
in the base and ``sg13g2_tielo`` in the ECO revision.

6 Run 22's closure database, both revisions
=============================================

``make handoff_views HANDOFF_REVISION=base`` ran on run 22's closure
database at 7b14155 (after the project's checks of that database), and
``HANDOFF_REVISION=eco`` on its ECO revision at acd09d1 (after the ECO
project checks), each beside the sign-off runs. Both passed the hand-off
LEF check, the TopMetal2 check and the timing view check. The timing
view check printed for the core clock::

   base  core_clk   clock-to-output, 16 pins    4.768 -  5.548  3.002 -  3.529  2.059 -  2.434 0.42 - 0.46
                    max insertion                        4.760           3.004           2.059        0.43
   eco   core_clk   clock-to-output, 16 pins    4.768 -  5.552  3.003 -  3.531  2.060 -  2.435 0.42 - 0.46
                    max insertion                        4.754           3.001           2.057        0.43

The ECO revision's netlists name the two tie-rule cells
``u_port0.u_decoder.u_acs.u_tie_rule.u_cell`` and
``u_port1.u_decoder.u_acs.u_tie_rule.u_cell`` (``sg13g2_tielo``), as
the stage now gives them. The Liberty comparison of section 5 was not
run again.

7 Run 23's trim database, both revisions
========================================

``make handoff_views HANDOFF_REVISION=base`` ran on run 23's trim
database at 0cb1095 (00:17 to 00:27, beside its sign-off run and
the ECO stage), and ``HANDOFF_REVISION=eco`` on its ECO revision at
f9441e7 (01:53 to 02:03, beside the ECO revision's sign-off run). Both
passed the hand-off LEF check, the TopMetal2 check and the timing view
check. The timing view check printed for the core clock::

   base  core_clk   clock-to-output, 16 pins    4.768 -  5.548  3.002 -  3.529  2.059 -  2.434 0.42 - 0.46
                    max insertion                        4.760           3.004           2.059        0.43
   eco   core_clk   clock-to-output, 16 pins    4.768 -  5.566  3.003 -  3.539  2.060 -  2.441 0.42 - 0.46
                    max insertion                        4.754           3.000           2.056        0.43

The base's figures equal run 22's. The Liberty comparison of section 5 was
not run again.
