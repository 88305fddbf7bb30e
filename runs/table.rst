..
   ==========================================================================
   table.rst
   Table of the decisive flow runs
   ==========================================================================

======================
Flow Runs of the Block
======================

Each row is one run of the flow on the whole design. Slacks are at the slow
corner for setup and the worst corner for hold, with scan flops, clock gates,
5% derates and the clock uncertainty in. Area is standard cells and macros.

====  =====================  ==================  ========  ==========  =========  ========  ======  ===============  ==========================
Run   RTL                    Stage reached       WNS (ns)  TNS (ns)    Hold (ns)  Overflow  DRC     Area (mm2)       Wall time
====  =====================  ==================  ========  ==========  =========  ========  ======  ===============  ==========================
1     working tree at 05:50  synthesis           \-        \-          \-         \-        \-      3.81 with ABC    \-
                                                                                                    buffers
2     working tree at 06:58  detailed placement  -0.034    -0.034      -0.464     \-        \-      3.44 (63.6%)     \-
3     73d08d7                detailed placement  +0.040    0           -0.651     \-        \-      3.42 (54.2%)     \-
4     73d08d7                clock tree trials   \-        \-          \-         \-        \-      \-               \-
5     73d08d7                global route        +0.050    0           +0.030     30,963    \-      3.52 cells       \-
                             (stopped)           (tree)                (tree)                       (48%)
6     390d17a                global route        -0.05     -0.14       +0.05      26,242    \-      3.59 cells       \-
                             (stopped)           (tree)                (tree)                       (49%)
7     390d17a                GDS, sign-off by    -6.412    \-          -0.971     6,788     20,785  3.64 (57.6%)     \-
                             groups
8     390d17a                placement, probe    -0.394    -2.5        \-         8,693     \-      3.44 (51.0%)     \-
                             global route        (placed)  (placed)               (placed)
9     390d17a                GDS, make signoff   -22.782   -2,552      -2.132     916       500     3.68 (54.5%)     \-
                             whole
10    390d17a                GDS, sign-off of    -2.65     -147.4      -0.29      247       0       3.73 (55.4%)     \-
                             the final database
                             before closure
11    390d17a                GDS, make signoff   -2.43     -140.9      -0.32      230       13      3.74 (55.4%)     tree 17 min, global route
                             whole (clock taps)                                                                      2 h 36 min, final 8 min,
                                                                                                                     closure 3 h 9 min, sign-
                                                                                                                     off 2 h 51 min
12    390d17a                global route        -0.68     -12.22      -0.65      261       \-      \-               global route 2 h 38 min
                             (reset trees,       (global               (global
                             clock leaves)       route)                route)
13    390d17a                global route        -1.15     -8.40       +0.05      157       \-      \-               floorplan 2 min, placement
                             (stopped on script  (tree)    (tree)      (tree)                                        25 min, tree 19 min
                             faults)
14    7f7f364                global route        -1.99     -15.68      +0.05      51        \-      \-               synthesis 4.5 min,
                                                 (tree)    (tree)      (tree)                                        floorplan 2.4 min,
                                                                                                                     placement 29.5 min, tree
                                                                                                                     24.6 min
14e   7f7f364                placement, probe    -0.899    -3.7        -0.150     0         \-      3.43 (50.9%)     \-
                             global route        (placed)  (placed)    (placed)   (placed)
                             (edges floorplan)
15    7f7f364                placement           +0.189    0 (placed)  -0.554     \-        \-      \-               placement 22.7 min
                             (timing-driven)     (placed)              (placed)
16    7f7f364                tree (edges         -5.46     \-          \-         \-        \-      \-               floorplan 2.8 min,
                             floorplan, timing-  (placed)                                                            placement 32.6 min
                             driven placement)
17    7f7f364                global route        -0.81     -0.94       +0.04      0         \-      \-               placement 23.1 min, tree
                             (edges floorplan,   (tree)    (tree)      (tree)                                        17.8 min, global route
                             stopped before                                                                          (routing) 1.8 min
                             repair)
18    7f7f364                GDS, sign-off       -0.134    -0.78       -0.076     0         0       3.66 (54.3%)     tree 18.0 min, global
                             (final stage)                                                                           route 28.7 min, detailed
                                                                                                                     route 46.4 min, final
                                                                                                                     5.4 min
18c   7f7f364                closure stage,      -0.063    -0.12       -0.029     \-        0       3.67 (54.4%)     closure 74.1 min
                             sign-off by groups
19    7f7f364                GDS, sign-off       -0.486    -1.73       -0.021     0         0       \-               floorplan 2.5 min,
                             (final stage)                                                                           placement 24.8 min, tree
                                                                                                                     25.4 min, global route
                                                                                                                     30.4 min, detailed route
                                                                                                                     71.3 min, final 6.6 min
19c   7f7f364                closure stage,      -0.181    -0.35       +0.002     \-        0       3.65 (54.2%)     closure 79.1 min
                             sign-off by groups
20c   7f7f364                closure stage,      -0.156    -0.335      +0.015     \-        0       3.66 (54.2%)     closure 63.5 min
                             sign-off whole
21c   7f7f364                closure stage       -0.035    -0.035      +0.015     \-        \-      \-               closure 102.8 min
                             (limit step),                                                                           (six threads, shared)
                             sign-off of slack
                             and electrical
22c   7f7f364                closure stage       -0.017    -0.017      +0.015     \-        0       3.66 (54.2%)     closure 105.9 min
                             (round on its own
                             result), sign-off
                             whole
23t   7f7f364                trim stage on run   +0.173    0           +0.015     \-        0       3.66 (54.2%)     trim 36.9 min
                             22's closure
                             database, sign-off
                             whole
24b   7f7f364                clock step on the   +0.166    0           +0.047     \-        0       \-               step 27.7 min, route
                             extraction of run   (stage)   (stage)     (stage)                                       59.6 min
                             23's trim database
                             (probe, not signed
                             off)
24    ccd5182, clean clone   make signoff        \-        \-          \-         0         0       \-               synthesis 5.0 min,
                             whole (stopped in                                                                       floorplan 2.6 min,
                             the closure stage                                                                       placement 23.3 min, tree
                             at the session's                                                                        28.2 min, global route
                             end)                                                                                    34.6 min, detailed route
                                                                                                                     69.3 min, final 9.3 min
25    42fb797                trim stage, sign-   \-        \-          \-         0         0       \-               synthesis to trim
                             off whole (FAIL:                                                                        123.9 min
                             crossings,
                             electrical)
26    d10ea8a                trim stage, sign-   +0.169    0           +0.058     0         0       3.69 (54.8%)     synthesis to trim
                             off whole (PASS)                                                                        140.5 min, sign-off
                                                                                                                     69 min
27    53f8e30                trim stage, sign-   +0.037    0           +0.031     0         0       3.73 (55.3%)     synthesis to trim
                             off whole (PASS)                                                                        269.4 min, sign-off
                                                                                                                     133 min
27e   53f8e30 with the       ECO trim stage,     +0.044    0           +0.031     \-        0       3.73             ECO 49.8 min, ECO trim
      change order           sign-off whole                                                                          18.8 min, sign-off 67
                             (PASS)                                                                                  min
====  =====================  ==================  ========  ==========  =========  ========  ======  ===============  ==========================

Run 1 is recorded in ``01_first_synthesis.rst``, run 2 in
``02_first_placement.rst``, run 3 in ``03_placement_final_rtl.rst``, the
clock tree trials of run 4 in ``04_clock_tree_settings.rst``, run 5 in
``05_first_global_route.rst``, run 6 in ``06_frozen_rtl_regions.rst``,
run 7 in ``07_first_full_pass.rst``, run 8 in ``08_unit_regions.rst``,
run 9 in ``09_second_full_pass.rst``, run 10 in
``10_grid_balance_repair.rst``, run 11 in ``11_clock_taps.rst`` and run
12 in ``12_reset_and_clock_leaves.rst``, run 13 in ``13_clock_regions.rst``,
run 14e in ``floorplan_edges.rst``, run 15 in ``placement_modes.rst`` and
runs 16 and 17 in ``16_edges_tree.rst``, run 18 in ``18_edges_pass.rst``, run 19 in ``19_closure_pass.rst``, run 20 in ``20_closure.rst``, run 21 in ``21_closure.rst``, run 22 in ``22_closure.rst``, run 23 in ``23_trim.rst`` and run 24 in ``24_clock_extraction.rst``. Run
10's slacks are sign-off's on its final database before the closure
stage, whose antenna round stopped; hold is the fast corner's, and TNS is
sign-off's sum over the missing endpoints. Run 11's slacks are
sign-off's in its ``make signoff`` run at 958201c; run 12's are the
estimates at the end of its global route, after repair. Run 8's figures are from its placement
and a probe global route of it; runs 8 and 9 use the outline for 54%
(3,568 x 2,230 um). The DRC column of runs 9 to 11 is the detailed router's count. Run 5's slacks are the post-tree hook's,
with placement parasitics, and its overflow is from a global route allowed
to finish with congestion. Runs 13 and 14 give the slacks at the end of
the tree stage, as do run 17's, runs 14e and 15 those of the placed
database before the tree, and run 16 the setup slack after the placement stage's repair,
all with placement parasitics. Run 18's slacks are sign-off's on its final
database and, for 18c, on the closure stage's database in a run by groups;
their DRC column is the detailed router's count, since neither sign-off run
reached a drc verdict. Run 19's slacks are sign-off's on its final
database and, for 19c, on the closure stage's database in a run by groups
without DRC, where hold passed with +0.002 ns at the fast corner (the
closure stage's own extraction read +0.009 ns). Runs 20 and 21 ran the
closure stage alone on run 19's final database; run 20's slacks are from
the whole sign-off of its closure database, whose DRC group passed, and
run 21's from a sign-off run of the slack and electrical groups alone.
Run 22 ran the closure stage, with its round on its own extraction, on
run 19's final database; its slacks are from the whole sign-off of its
closure database at 7b14155, whose DRC group passed. Run 23 ran the trim stage
on run 22's closure database; its slacks are from the whole sign-off of
its trim database at 0cb1095, which gave SIGNOFF PASS. Run 24b ran the
clock step of ``24_clock_extraction.rst`` on run 23's trim database and
routed it; its slacks are the step's own extraction of the routed result
(marked "stage"), and it was not signed off. Run 24 is ``make signoff`` from a clean
clone (``24_clean_signoff.rst``); its stages to the final database gave
run 19's results with the same keys, so its slacks are run 19's. Run 25 (``25_fixes_run.rst``) is the base of 42fb797's RTL; its sign-off passed the slack group, whose figures the excerpt does not give, and failed two groups that the next RTL's layout mends. Run 26 (``26_acquisition_run.rst``) is the base of d10ea8a's RTL; its slacks are from its whole sign-off, which gave SIGNOFF PASS. Run 27 (``27_timing_error_run.rst``) is the base of 53f8e30's RTL, built three times with the same stage keys; its wall time is the second build's, and its slacks are from its whole sign-off, which gave SIGNOFF PASS. Run 27e is its ECO revision, ``make eco-trim`` on run 27's trim database in the third build; its slacks are from its whole sign-off, which gave SIGNOFF PASS, and its global route was incremental, with no overflow figure of its own.
