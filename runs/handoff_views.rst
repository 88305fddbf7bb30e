..
   ==========================================================================
   handoff_views.rst
   Hand-off views of run 11's final database
   ==========================================================================

===========================
Hand-off Views of Run 11
===========================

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
