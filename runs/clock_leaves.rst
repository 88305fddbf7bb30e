..
   ==========================================================================
   clock_leaves.rst
   Late and early core clock leaves on run 18's routes
   ==========================================================================

=========================================
Outlying Core Clock Leaves
=========================================

1. Cause
========

The project's clock report on run 18's final database (functional mode,
slow corner, global route parasitics) gives the core clock's registers
4.296 to 4.783 ns, a spread of 0.487 ns against the target of 0.30 ns::

   FAIL func slow: core_clk registers spread over 0.487 ns, over the target of 0.30

The groups' means lie within 0.09 ns of the free registers, so the spread
lies inside the groups. Of the 11,949 registers, 87 arrive after 4.60 ns and
18 after 4.70 ns. Each of them hangs on a leaf whose clock passes one or two
``clkrep`` buffers that a regular leaf of the same group does not have.
The following table gives the latest leaves, with the distance from the
branch buffer above their repeaters to the leaf buffer and the routed
length of the repeaters' nets.

=========================================  =====  =======  ======  ============  ==============  =========
Leaf (registers)                           Count  Arrival  Levels  Repeaters     Branch to leaf  Wire (um)
=========================================  =====  =======  ======  ============  ==============  =========
port 1 reader ``clkbuf_leaf_4``             2     4.783    13      2             590 um          299, 2
(near mux ``captured[193]``, ``[195]``)
port 1 free ``clkbuf_leaf_183``             4     4.760    21      2             430 um          623, 482
(bank control ``bank_address``)
port 0 history ``clkbuf_leaf_101``          4     4.737    11      2             410 um          219, 2
(``signs[12]`` to ``[14]``, ``[595]``)
port 1 history ``clkbuf_leaf_26``           8     4.712     9      2             460 um          233, 2
(``signs[627]`` to ``[634]``)
port 1 free ``clkbuf_leaf_181``, ``182``   16     4.678    21      2             420 um          229, 25
=========================================  =====  =======  ======  ============  ==============  =========

The levels count from the leaf up to the region root or clock gate, and a
free register's chain includes the eight group pads of its root. Every
stage below the root is an ``sg13g2_buf_16`` of 0.10 to 0.15 ns, and the
two repeaters of the table's leaves take 0.21 to 0.33 ns, which is how
much later these leaves arrive than their neighbours.

The tree builder splits the sinks of each branch point in half whatever
their place, so a few leaf buffers lie 300 to 550 um from the branch point
that drives them. ``clock_repeaters.tcl`` then puts a buffer at the centre
of such far loads and repeaters along any wire over 200 um, measured along
its path round the macros, which adds the two levels of the table. The
group pads and the balancing of the tree stage match the group means but
not single leaves. Port 1's bank control lies inside its own region box,
so neither the box nor a cloned gate is the cause, only the distance that
the builder left between leaf and branch point. Two of its repeater nets
also carry a bank clock (port 1's banks 2 and 4, which the macro clock
step hung there), and their routes of 623 and 482 um make leaf 183 the
latest of the free registers.

The earliest registers, 4.296 to 4.35 ns, hang on leaves 52, 21, 22, 38
and 47 and three single-register buffers of port 0's history gate clone
``u_cell_shared``. They are seven levels deep, on branch nets of up to
454 um, and form the early end of a group whose mean lies 0.027 ns before
the free registers.

2. Fix
======

``flow/scripts/eco_clock_leaves.tcl`` is a step of the closure stage.
It must be sourced in ``eco_timing.tcl`` right after ``eco_route_begin``
and before ``port_buffers.tcl``, so that the changed clock nets are routed
again with the repair's nets::

   eco_route_begin
   source $::env(FLOW_SCRIPTS)/eco_clock_leaves.tcl

The script and ``clock_paths.tcl``, which it sources, then belong to
``CLOSURE_INPUTS`` in ``flow/flow.mk``.

A leaf is a clock net driven by a buffer whose loads are register clock
pins of the core clock (and the tree builder's dummy loads). Each leaf
whose registers' mean late arrival lies more than 0.11 ns from the mean of
all core registers takes its clock from another net of its own group (the
same clock gate, region root or register tree root), so that gating and
groups stay as built. The new net must be driven by an ``sg13g2_buf_8`` or
``sg13g2_buf_16``, reach the leaf within 400 um along the path round the
macros, have room under the fanout limit of 8, and gain at least 0.05 ns.
Its arrival at the leaf is read at its nearest pin plus 0.02 ns per 100 um.
A leaf's own upper nets count, so a far leaf can skip its repeaters. No
net above a bank clock pin is a feed, because a new load there would make
the bank clock later than the offset that the macro clock step gave it.
The choices are made on the timing before the first move. A leaf that has
moved feeds no other, and one that feeds another stays, so no loop can
form. Cells keep their places, repeaters left without a load are removed,
and the clock nets are routed on Metal3 to Metal5 with the default rule,
as in the global route stage.

3. Measurement on Run 18's Final Database
=========================================

The step ran on a copy of run 18's final database in a session that
repeats the closure stage's route steps (``eco_route_begin``, the step,
``eco_route_end``), with global route parasitics instead of the closure
stage's extraction and without detailed routing::

   [INFO FLW-0260] 83 core_clk leaves lie over 0.11 ns from the register mean of 4.694 ns.
   [INFO FLW-0263] Moved 77 clock leaves, 6 stayed; removed 52 idle clock buffers.
   [INFO FLW-0214] ECO route: 342966 cells held in place, 73 nets to route again.

The clock report then ran on the written database, and on the unchanged
copy for the figures before. The following table compares them in the
functional mode. The shift mode gives the same arrivals, and every session
but the functional slow one passes before and after.

===========================================  ================  ================
Figure                                       Before            After
===========================================  ================  ================
Core registers, slow (ns)                    4.296 to 4.783    4.305 to 4.623
Spread, slow (ns), target 0.30               0.487             0.318
Spread, fast (ns)                            0.263             0.203
Register mean, slow (ns)                     4.470             4.469
Gate groups from free registers, slow (ns)   -0.050 to +0.089  -0.048 to +0.091
Macro clock pins, slow (ns)                  1.440 to 4.677    1.440 to 4.670
Worst tree slew, slow (ns)                   0.299             0.299
Worst tree slew, fast (ns)                   0.175             0.175
Largest tree fanout                          8                 8
Core clock buffers                           5,169             5,117
===========================================  ================  ================

Of the core clock's 14 macro pins, port 0's bank 1 arrives 0.023 ns later, port
1's banks 0 and 4 arrive 0.005 and 0.007 ns earlier, and the others keep
their arrival. A first version of the step that let nets above a bank
clock feed moved leaves made port 1's banks 2 and 4 0.058 and 0.053 ns
later, which is why those nets are excluded.

The quick estimate of the same session (global route parasitics, both
corners) gives the following slacks.

===========================  ===================  ===================
Check                        Before (ns)          After (ns)
===========================  ===================  ===================
Setup, slow                  -0.235 (TNS -2.292)  -0.235 (TNS -2.324)
Hold, slow                   +0.104               +0.103
Hold, fast                   +0.044               +0.005
===========================  ===================  ===================

4. What Remains
===============

The spread falls from 0.487 to 0.318 ns, still over the target. After the
step 34 registers arrive after 4.60 ns and none after 4.70 ns. The latest
are leaves that stayed, port 1's ``bank_write[2]`` (4.623 ns) and port 0's
history ``signs[10]`` (4.622 ns), then moved leaves that landed later than
the step's estimate (port 0's history leaf under ``clkrep_10514000``, 4.613
ns). Of the six leaves that stayed, port 0's ``signs[10]`` and history
leaves 98 and 100 found no net of their gate within reach, port 1's
``bank_write[2]`` and bank control leaf 188 found none off the bank clock
paths, and port 0's early leaf 22 stayed because moved leaves took their
clock from it. It is now the earliest, at 4.305 ns.

Each new load slows a feed's other sinks, which the step's estimate does
not see. Window 0.13 ns moved 33 leaves and gave 0.327 ns, while port 0's
history leaf 84, inside that window, came to 4.631 ns when its branch
net took a moved leaf. Two variants with at most two new loads a feed gave
0.356 ns, since the capped leaves stayed late. Barring every outlying leaf
as a feed, instead of only the moved ones, gave 0.338 ns.

The figures rest on global route parasitics. The closure stage's
extraction, its detailed route of the changed clock nets and sign-off were
not run on the result, and whether the incremental route kept the moved
clock nets off Metal2 was not checked.

5. Run 19's Final Database
==========================

On run 19 the closure stage sourced the step after reading its own
extraction (register mean 4.613 ns, late arrivals), and the step moved 558
leaves where the trial on run 18 had moved 77. The project's clock report,
which reads the global routes, then gave the closure database a spread of
0.608 ns against 0.513 ns on the final database, and its early end came
0.12 ns earlier (4.306 to 4.187 ns).

The two parasitics disagree leaf by leaf. On the global routes 71 leaves
lie outside the 0.11 ns window, while the extraction put 662 there, and 503
of the 558 moved leaves lay inside the window on the report's arrivals. Of
the moved leaves 188 ended further from the mean than before, and 75 ended
outside the window. The step's estimate of each shift was close, so the
basis misplaced the leaves, not the estimate. The following table gives
the two moved leaves that set the early end on the closure database, with
the report's arrivals (global routes, midway between early and late) and
the step's own distance from the mean on the extraction.

====================================================  =====  ==============  ==========  ========================  ===============  ==============
Leaf                                                  Count  Report before   Extraction  New feed                  Shift estimated  Report after
====================================================  =====  ==============  ==========  ========================  ===============  ==============
``clkbuf_5_31__f_u_sequencer.g_port[0].context_clk``  4      4.493 (+0.011)  +0.223      ``clknet_1_1_1``, 300 um  -0.315           4.187 (-0.307)
``clkbuf_5_4__f_u_sequencer.g_port[0].context_clk``   5      4.402 (-0.080)  +0.117      ``clknet_3_1_0``, 57 um   -0.109           4.305 (-0.189)
====================================================  =====  ==============  ==========  ========================  ===============  ==============

The report saw shifts of -0.306 and -0.097 ns. The first leaf sat on the
mean in the report but 0.223 ns late on the extraction, so the step took
it three levels up the sequencer's port 0 tree. The gain rule also let a
leaf land past the mean by up to its own distance less 0.05 ns. On run 19
none of the step's own estimates went past the window, but nothing
prevented it.

6. Second Fix
=============

The step now estimates the global route parasitics before it reads any
arrival, as the report does, and divides the late arrival by the late
derate of 1.05, which gives the report's midpoint of early and late. The
closure stage reads its extraction again right after the step, as before.

A move is taken only if the leaf's register mean lands inside the 0.11 ns
window and nearer the mean by the gain of 0.05 ns. A leaf that moves
earlier must not bring its earliest register before the earliest register
that no move can touch, and one that moves later must not bring its latest
after the latest such register::

   [INFO FLW-0266] Moved leaves must land within 4.376 to 4.591 ns.

A leaf whose input net also carries a bank clock pin stays, because the
net is routed again once the leaf leaves it. In a first trial of this
round leaf 21 of port 0's register region left the net of bank 3's clock
pad, and the bank's clock slew rose from 0.328 to 0.477 ns and its arrival
by 0.045 ns. Barring every net above a bank clock instead kept port 0's
earliest leaves (16 to 18, at 4.306 ns) in place and left the spread at
0.513 ns. The rules of group, reach, feeder cells, fanout and feeds above
a bank clock are unchanged.

7. Measurement on Run 19's Final Database
=========================================

The step ran on a copy of run 19's final database in the session of
section 3, and the clock report ran on the written database::

   [INFO FLW-0260] 71 core_clk leaves lie over 0.11 ns from the register mean of 4.482 ns.
   [INFO FLW-0266] Moved leaves must land within 4.376 to 4.591 ns.
   [INFO FLW-0263] Moved 61 clock leaves, 10 stayed; removed 52 idle clock buffers.
   [INFO FLW-0214] ECO route: 340454 cells held in place, 69 nets to route again.

The step's register mean equals the report's (4.482 ns). The following
table compares the report on the final database, on the copy after the
step, and on run 19's closure database, in the functional mode. The shift
mode gives the same arrivals, and every session but the functional slow
one passes on the copy.

===========================================  ================  ================  ================
Figure                                       Final             After the step    Closure (run 19)
===========================================  ================  ================  ================
Core registers, slow (ns)                    4.306 to 4.819    4.376 to 4.819    4.187 to 4.795
Spread, slow (ns), target 0.30               0.513             0.443             0.608
Spread, fast (ns)                            0.231             0.225             0.332
Register mean, slow (ns)                     4.482             4.482             4.494
Gate groups from free registers, slow (ns)   -0.078 to +0.058  -0.080 to +0.057  -0.092 to +0.078
Macro clock pins, slow (ns)                  1.424 to 4.641    1.424 to 4.641    1.424 to 4.617
Worst tree slew, slow (ns)                   0.328             0.328             0.265
Worst tree slew, fast (ns)                   0.151             0.151             0.220
Largest tree fanout                          8                 8                 8
Core clock buffers                           5,217             5,165             5,022
===========================================  ================  ================  ================

Every port register lies inside its window before and after.

Of the core clock's 14 macro pins, port 0's bank 3 arrives 0.044 ns
earlier (4.466 to 4.423 ns) with the same slew of 0.328 ns, and the others
keep their arrival. Port 0's early leaves 16 to 18 left the net that feeds
bank 3's clock pad, which then drives 4 loads instead of 7.

The quick estimate of the same session (global route parasitics, both
corners) gives the following slacks.

===========================  ===================  ===================
Check                        Before (ns)          After (ns)
===========================  ===================  ===================
Setup, slow                  -0.507 (TNS -1.855)  -0.507 (TNS -2.165)
Hold, slow                   +0.058               +0.094
Hold, fast                   +0.048               +0.047
===========================  ===================  ===================

8. What Remains
===============

The spread falls from 0.513 to 0.443 ns, still over the target. The early
end now sits at the floor of 4.376 ns, and the late end stays at 4.819 ns
because every leaf that stayed is late. Five of them share a net with a
bank clock (port 1's register leaves 181 to 184 and port 0's leaf 21), and
the others found no feed of their group within reach that lands them
inside the window (port 1's history leaf 27 at +0.337 ns, the latest).

The figures rest on global route parasitics. The closure stage itself was
not run with the changed step, so its extraction, its detailed route of
the changed clock nets and sign-off were not run on the result.

Port 0's bank 3 now arrives 0.044 ns before the offset that the macro
clock step gave it, because leaves left the net above its pad. Its own
port paths were not timed beyond the quick estimate above. Whether the
global route estimate inside the closure session, after its extraction
has been read, gives the same arrivals as this trial was not checked.
