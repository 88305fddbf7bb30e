..
   ==========================================================================
   eco_stage.rst
   First ECO stage on run 11's routed database
   ==========================================================================

==============================================
ECO Stage on Run 11's Routed Database
==============================================

1. Run
======

The ECO stage (``make eco``) ran on run 11's final database, the latest
routed base at the time, with the RTL of that base (commit 958201c) copied
and patched. The patch applies to that RTL as it does to the current one.
Routing ran on two threads::

   make eco ECO_START=<run 11>/6_final.odb ECO_BASE_RTL=<958201c>/rtl \
     ECO_CORES=2 DETAILED_ROUTE_END_ITERATION=6 ANTENNA_REPAIR_ROUNDS=0

The patched synthesis took 267 s. The patch, the change session and the
functional check took 2 min 10 s together, and the whole stage 7,284 s
(2 h 1 min), of which the detailed route took 6,096 s. The stage wrote the
ECO revision's database, DEF, netlist, SDC, parasitics and GDS. The GDS
merge gave the same 13 warnings as run 11's (macro views and blockages).

2. Patch
========

The patch script found the 2 tie-rule cells of run 11's database (one
``sg13g2_tiehi`` for each decoder, driving 21 and 23 gates), 18 new
registers (the tie flag and count of each decoder) and 16 changed register
pins (bits 7:0 of the record write data of both ports). No register was
merged under another name. The following table gives what the change
session did with it.

=====================================================  ==========
Change                                                 Cells
=====================================================  ==========
tie-rule cells exchanged for ``sg13g2_tielo``          2
new registers on spare flip-flops                      18
patch gates on spare gates                             49
patch gates placed as new cells                        635
buffers for nets loaded past a fanout of 8             16
cells removed, feeding nothing after the patch         240
=====================================================  ==========

The new registers lie on leaves of their decoder's gated clock
(``clknet_leaf_54`` and ``_55`` of port 0, ``_93`` to ``_95`` of port 1),
where the spare flops were placed before the tree was built. Of the 684
patch gates, 394 form the two tie flags, 71 the two counts and 221 the
record field of word 15 (2 are shared). The record field is the patched
synthesis's multiplexer, so the old one feeds nothing, and its gates were
removed with the freed tie cells of the spares (240 cells). Legalization moved the 653 new cells by 0.1 um on
average and 157 um at most, and 95,161 cells were held in place. 1,435
nets were left to route again.

The check before routing compared the patched database's netlist with the
patched netlist on vectors of its own::

   registers under another name             18
   endpoints missing from the layout         0
   endpoint pins that differ                 0
   ECO PATCH CHECK PASS: 12747 endpoints of the patched netlist match on 16384 vectors

3. Route
========

A first pass with the flow's bound of 20 detailed route iterations and one
antenna round was stopped after 1 h 42 min. Pin access took 27 min 46 s on
two threads, and the iterations went as follows.

==========  ============  ============
Iteration   Time          Violations
==========  ============  ============
0           23 min 25 s   9,388
1           18 min 37 s   2,594
2           7 min 15 s    2,399
3           6 min 45 s    258
4           2 min 22 s    24
5, 6        5 s           7
7           stopped       7
==========  ============  ============

The 7th iteration works the stubborn tiles over the whole die and had done
20% in 9 min, and run 11's closure stage never cleared its last 8
violations in such iterations. With an antenna round, which repeats pin
access, the stage would not have ended within the time given, so it ran
again with 6 iterations and no antenna round.

The second pass took the following times.

==========  ============  ============
Step        Time          Violations
==========  ============  ============
pin access  26 min 32 s   \-
0           30 min 41 s   9,396
1           23 min 6 s    2,589
2           10 min 12 s   2,405
3           7 min 47 s    189
4           1 min 16 s    19
5, 6        5 s           11
==========  ============  ============

The detailed route took 6,096 s on two threads and left 11 violations::

   [INFO DRT-0199]   Number of violations = 11.
   Viol/Layer      Metal2 Metal3 Metal4
   Metal Spacing        2      0      0
   Short                3      2      4
   [INFO ANT-0002] Found 43 net violations.
   [INFO ANT-0001] Found 44 pin violations.

Most first-iteration violations lie where the new cells were legalized
among dense logic. The antenna check covers the whole block, whose base
already had 18 nets over the ratio in sign-off's check.

4. Count
========

The count against the base database reads::

   base cells, not filler                            95418
   added                                               651
   removed                                             241
   resized (moved or not)                                2
   moved, same type                                      0
   all                                                 894  (0.94%)
   ECO COMPARE PASS: 0 cells moved, 822 untouched nets rewired, 894 cells changed (0.94%)

The removed cells are the 240 of section 2 and one antenna diode on a net
that they had driven. The detailed router also rerouted 822 nets whose
pins did not change, beside the 735 whose pins did.
``make eco-count-faults`` moved 2.5% of the base cells one site and the
count failed as it must::

   ECO COMPARE FAIL: 2386 cells added, removed, resized or moved (2.50%), over 2.00% of 95418 base cells

5. Timing
=========

The extraction step of the stage (flow constraints, both corners) gave
the following figures against those of run 11's routed database.

==============================  ==================  ==================
Figure                          Run 11              ECO
==============================  ==================  ==================
slow, setup WNS / TNS           -2.432 / -252.2 ns  -30.03 / -104,871 ns
slow, hold WNS                  -0.097 ns           -0.107 ns
fast, setup WNS / TNS           +3.629 ns           -2.289 / -15.5 ns
fast, hold WNS / TNS            -0.258 / -2.88 ns   -0.248 / -3.00 ns
slew misses                     11                  65
capacitance misses              74                  89
==============================  ==================  ==================

The worst endpoints, from a report on the same parasitics, are the
following.

==========================================================  ==============
Endpoint                                                    Slack (ns)
==========================================================  ==============
``spare_acs1_sg13g2_sdfrbpq_1_6/RESET_B`` (recovery)        -30.03
``u_port0.u_trace.u_far_mux.captured[44]`` (recovery)       -27.76
``u_sequencer.g_port[0].u_context.rec_din[4]/D``            -22.09
tie flag of port 1 (``spare_acs1_sg13g2_sdfrbpq_1_0/D``)    -5.66
tie flag of port 0 (``spare_acs0_sg13g2_sdfrbpq_1_0/D``)    -5.42
tie count bits, both ports                                  +0.25 or more
==========================================================  ==============

The ECO breaks timing through its own wires. The patch script gives a
boundary net to the candidate with the fewest loads, wherever it lies, so
the spare flops' resets hang on a reset tree net across the block
(``_142890_/Y`` drives ``spare_acs0_sg13g2_sdfrbpq_1_0/RESET_B`` with a
slew of 10.9 ns), and patch gates of the record field, placed at the mean
of distant connections, drive long wires from ``_1`` cells
(``eco__236383_/Y``, 9.6 ns). The fix is to pick the candidate nearest to
the new load, and to repair the slew and capacitance of the patch's nets
before the route (``repair_design`` on the new cells alone).

6. Scan Shift
=============

``make eco-scan-shift`` ran the shift simulation on the ECO's final
database, whose netlist holds every flop and latch (12,663) on the ten
chains::

   chain 0   length  1503  core_clk  PASS  3014 bits compared
   chain 8   length    79  host_clk  PASS  166 bits compared
   chain 9   length   641  ring_clk  PASS  1290 bits compared
   SCAN SHIFT PASS

The build of the simulation took 215 s.

7. Not Checked
==============

This pass ran with 6 detailed route iterations and no antenna round, on
two threads, so its 11 routing and 43 antenna violations are not the
stage's own result with the flow's settings (20 iterations and one antenna
round, 14 threads). The sign-off command was not run on the ECO revision:
its bench wiring (``eco/design.json``) is not yet in the project. The
frozen check of the configuration, the equivalence proof, DRC and LVS of
the ECO database were not run. The functional check compares functions on
pseudo-random vectors and proves nothing.
