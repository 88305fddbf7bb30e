..
   ==========================================================================
   19_closure_pass.rst
   Run 19: a whole pass with the closure stage's clock leaf step
   ==========================================================================

===========================================
Run 19: Whole Pass with Clock Leaf Step
===========================================

Run 19 took run 17's synthesis (same key) through the floorplan, placement,
tree, global route, detailed route, final and closure stages of main at
b8127e9 and its parents, in build19, with 8 threads up to global route, 14
in detailed route and the final stage, and 10 in the closure stage. It is
the first pass with the changes that run 18 left for the next pass.

1 Changes since run 18
======================

The following changes went into the pass, each with the run 18 finding that
asked for it.

==================================  ==============================================================
Change                              Run 18 finding
==================================  ==============================================================
Rows 4 um above and below macros    NW.b1 at port 0's bank 3, a flipped row 2.14 um above it;
(``tapcell.tcl``), checked like     the check warns on run 18's floorplan (five rows, FLW-0214)
the row ends
Scan chains ordered by clock leaf   925 hold buffers in the tree stage, 547 on scan data inputs
after the tree
A buffer beside each data port      7 ports met logic without a buffer
in the tree stage
One more repair after the tree      legalization took setup from -0.03 to -0.81 ns
stage's legalization
Load repair after hold repair in    three hold buffers over the capacitance limit
the tree and global-route stages    (``hold15135/X`` 348 fF, made by global route's repair)
Two antenna rounds in the route     4 antenna nets after one round
stage
Clock nets named apart from their   359 nets renamed in the final stage
cells
Outlying clock leaves moved in the  core register spread 0.487 ns (``runs/clock_leaves.rst``)
closure stage
==================================  ==============================================================

The tree stage stopped once on its first run, after the scan order, when
``insert_buffer`` for the port buffers found the estimator's nets invalid::

   [INFO FLW-0119] Scan order: 10926 links moved, 1 idle repeaters removed, leaf changes 8130 before and 2719 after.
   [ERROR EST-0104] inconsistent parasitics state

An estimate from the placement ahead of the port buffers clears them, as
it did for the pads of run 14, and the stage ran again from its start.

2 Stage times
=============

The following table gives each stage's wall time from ``stage_times.txt``.
Synthesis is run 17's, whose key the pass kept.

===================  ===========  =================================================
Stage                Wall time    Note
===================  ===========  =================================================
Synthesis            4.5 min      run 14's time, same key
Floorplan            2.5 min
Placement            24.8 min
Tree                 25.4 min     second start, after the EST-0104 stop at 13.6 min
Global route         30.4 min     9.4 min of it in the two timing repairs
Detailed route       71.3 min     two antenna rounds (32 nets, then 1, then none)
Final                6.6 min
Total                165.5 min    synthesis to the final GDS
===================  ===========  =================================================

The pass took 2 h 46 min from synthesis to the final GDS, over the aim of
about 2.5 hours. The second antenna round is most of the difference to run
18: each round reruns the router's first passes.

3 Tree stage
============

The trunk and region roots came out as in run 18, with three more gates
cloned, and the groups were matched within 0.133 ns::

   [INFO FLW-0218] Clock trunk of 71 repeaters, 11 region roots, 25 gates cloned.
   [INFO FLW-0221] Clock groups within 0.133 ns after 234 delay cells.
   [INFO FLW-0119] Scan order: 10926 links moved, 1 idle repeaters removed, leaf changes 8130 before and 2719 after.
   [INFO FLW-0242] Port buffers: 13 ports met logic without a buffer.
   [INFO RSZ-0032] Inserted 358 hold buffers.
   worst slack max -1.11
   worst slack min -0.04
   tns max -1.46

The scan order took the tree stage's hold buffers from run 18's 925 to
358. The repair after legalization ran, but the legalization after it moved
cells up to 142 um again and left setup at -1.11 ns (run 18: -0.81 ns).

4 Global route
==============

Global route had no overflow and 7.48 m of wire. Before repair the worst
setup slack was -1.45 ns (run 18: -2.23 ns) and hold -0.24 ns. The repairs
took setup to -0.51 ns (TNS -1.85 ns) with hold at +0.05 ns::

   Took 468 seconds: repair_timing -setup_margin 0.0 -hold_margin 0.05 ...
   Took 93 seconds: repair_timing -setup_margin 0.0 -hold_margin 0.05 ...
   [INFO FLW-0225] 0 chains of setup repair buffers left.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO FLW-0223] Global route's repair added 47 hold buffers.

The load repair after the hold repair found one net to buffer.

5 Detailed route and final stage
================================

The detailed router reached no violation in its sixth iteration (28,381,
9,005, 8,261, 154, 2 and 2 in the first six passes), with 5.75 m of wire
and 646,735 vias. The first antenna round found 32 nets and inserted 52
diodes, the second found 1 and inserted 1, and the check after it found
none. The flow's final report reads setup -0.01 ns (TNS -0.01 ns), two
slew misses of 0.39 ns at port 1's banks 4 and 5 ``A_DIN[20]`` (the
macros' limit is 0.38 ns), and fanout lines over 8 that count antenna
diodes, which sign-off does not count.

6 Closure stage
===============

The closure stage ran on 10 threads alone beside the sign-off run of the
final database and the ECO stage, and took 79.1 min. Its first run stopped
after the new clock leaf step, whose reconnections left the estimator's
nets invalid (EST-0104 in ``insert_buffer``); the parasitics are now
estimated and read again after the step. Its own extraction of the routed
database equalled sign-off's figures to the picosecond (section 7)::

   slow max worst slack   -0.486 ns   total negative slack     -1.726 ns
   fast min worst slack   -0.041 ns   total negative slack     -0.161 ns
   [INFO FLW-0260] 662 core_clk leaves lie over 0.11 ns from the register mean of 4.613 ns.
   [INFO FLW-0263] Moved 558 clock leaves, 104 stayed; removed 195 idle clock buffers.
   [INFO FLW-0242] Port buffers: 2 ports met logic without a buffer.
   [INFO RSZ-0038] Inserted 26 buffers in 24 nets.
   [INFO RSZ-0032] Inserted 16 hold buffers.
   [INFO FLW-0214] ECO route: 90069 cells held in place, 505 nets to route again.

On run 18's final database the leaf step had moved 77 leaves; run 19's
tree left many more outside the window, the latest at +0.486 ns. Before
routing, with the moved leaves' nets still on their old extraction, the
repair estimated setup at -0.009 ns and hold at the 0.05 ns margin. Each
of the three detailed routes took about 18 min (1,111, 1,092 and 1,098 s),
the first for the changed nets and one after each antenna round (8 nets,
then 1, then none). The comparison with the routed database::

   ECO COMPARE PASS: 0 cells moved, 91 untouched nets rewired, 277 cells changed (0.31%)

Its extraction of the result::

   slow max worst slack   -0.181 ns   total negative slack     -0.347 ns
   slow min worst slack    0.125 ns   total negative slack      0.000 ns
   fast min worst slack    0.009 ns   total negative slack      0.000 ns
   slew misses 1   capacitance misses 4

The setup estimate before routing was 0.17 ns too kind, since the moved
clock leaves' nets kept their old parasitics until the route. The slew
miss is port 1's bank 3 ``A_DIN[18]`` (0.61 ns at most 0.60 ns), and the
capacitance misses are, as sign-off read them, ``fanout15948/X`` (318 fF),
the far mux's ``beat[93]`` register (311 fF) and ``hold15201/X`` (304 fF)
against 300 fF, and record buffer 1's ``B_DOUT[20]`` (65.5 fF against
64 fF).

7 Sign-off
==========

The sign-off command ran on the final stage's database whole, with
``-j 4`` from 08:19 at 7e7ffd0, and on the closure stage's database by
groups without DRC, with ``-j 6`` from 09:46 at 5b2da81 (``--only`` of every
group that reads the layout or its netlist; bench, coverage, mutants and
rtl read neither). The following table gives the groups that did not pass
on either database.

============  ==============================================  ==============================================
Group         Final database                                  Closure database
============  ==============================================  ==============================================
slack         setup -0.486 ns, 19 of 26,365 endpoints (TNS    setup -0.181 ns, 4 endpoints (TNS -0.346 ns),
              -1.726 ns), worst port 1's candidate rank into  worst the sequencer's arithmetic unit from
              the sequencer's record word; hold -0.021 ns at  ``quotient[53]`` to ``result[30]``; hold passes,
              the fast corner, 4 endpoints, port 1's trace    +0.002 ns at the fast corner
              writer into bank 3's ``A_DIN[7]``
electrical    1 slew miss (port 1's bank 3 ``A_DIN[18]``,     the same slew miss; 4 capacitance misses,
              0.614 ns, at most 0.595); 3 capacitance misses  ``fanout15948/X`` 318 fF added to the three
              (the far mux's ``beat[93]`` register 311 fF,
              ``hold15201/X`` 304 fF, record buffer 1's
              ``B_DOUT[20]`` 65.5 fF against 64 fF)
antenna       passes (fails only on its pending row of run    passes (the same)
              18, now removed)
============  ==============================================  ==============================================

The closure database's worst path starts at ``quotient[53]``, whose clock
comes 4.640 ns after the pin through two leaf buffers in a row
(``clkbuf_leaf_173`` feeds ``clkbuf_leaf_176``, which the leaf step moved
there from an earlier net because its registers lay 0.112 ns before the
mean),
and ends at ``result[30]``, clocked at 4.233 ns. The 0.41 ns of skew
against the path outweighs its miss of 0.181 ns; its logic takes 7.76 ns
through the arithmetic unit's carry chain. Every data port has its buffer,
and no fanout miss is left. The final
database's other groups passed: lock, design, size, structure, placement,
coverage, grid, crossings, equiv, bench (16 items), parasitics, corners,
exceptions, clocks (22), constrained, sdc, power, lvs (11), routing (6),
macros and ir (VDD 1.58 mV or 0.13%, VSS 0.96 mV or 0.08%). On the
closure database lock, design, size, structure, placement, equiv, grid,
crossings, parasitics, corners, macros, exceptions, clocks (22),
constrained, sdc, power, routing (6), gatesim (22), lvs (11) and ir passed.
Its figures: 1.659 mm2 of cells, 5.79 m of wire, 113.4 mW on the workload
run, and a drop of 0.13% on VDD (1.59 mV) and 0.07% on VSS (0.85 mV).

The final database's DRC group ended at 11:08 after 10,132 s: 3 of 4
items passed, and it failed only on run 18's pending row, under which
nothing failed (now removed); density was not checked. The wells deck, where
run 18 had its two NW.b1 markers, found none. The closure database's DRC
has not run.

8 Clock report
==============

The project's clock report (functional mode, slow corner, global route
parasitics) gives the core clock's registers the following spread.

==================  ==================  ========  ==================
Database            Registers (ns)      Spread    Gate groups (ns)
==================  ==================  ========  ==================
Run 18 final        4.296 to 4.783      0.487     within 0.089
Run 19 final        4.306 to 4.819      0.513     \-
Run 19 closure      4.187 to 4.795      0.608     within 0.092
==================  ==================  ========  ==================

The closure stage's leaf step, which took run 18's final database from
0.487 to 0.318 ns in its trial, moved 558 leaves on run 19's (77 on run
18's) and widened the early end by 0.12 ns. It judged the leaves on the
closure stage's own extraction, whose register mean was 4.613 ns, while
the report reads the global routes (mean 4.494 ns), and it moved leaves
that lay just outside its 0.11 ns window onto nets up to 0.4 ns earlier.
The gate groups stay within the 0.10 ns target, and every port register
lies inside its window.

9 Next pass
===========

- The leaf step judged on the report's arrivals, with no move that takes a
  leaf further past the mean than it was before. This is on main since
  1f02706 (``runs/clock_leaves.rst``, sections 5 to 8: 0.443 ns on a copy of
  this run's final database, without detailed route) and has not run in
  the closure stage.
- One repair round more on the closure database for the last setup
  endpoints and the slew and capacitance misses, with the sign-off
  extraction's 12% capacitance margin in the repair's limits.
- The ECO stage on the closure database, then both revisions' whole
  sign-off runs one after the other, with the machine to themselves.
