..
   ==========================================================================
   eco_stage.rst
   ECO stage on run 11's and run 18's databases
   ==========================================================================

=================================================
ECO Stage on Run 11's and Run 18's Databases
=================================================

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

8. Run 18's Base with Nearest Nets and Repair
==============================================

The stage was fixed at the cause given in section 5. The patch script
now lists every equal net of the layout for a patch input, and the change
session connects each new load to the equal net whose nearest pin lies
closest to it, among those that stay within a fanout of 8 with the new
load. Patch gates are placed at the mean of their connections, where a net
of the base counts with its pin nearest to the gate, and take their equal
nets from that place. ``repair_design`` then repairs slew, capacitance and
fanout on the nets whose pins the patch changed, with every other cell and
net, the clock nets among them, held by dont-touch. The untouched cells
are locked for legalization as before.

The stage ran on run 18's final database, whose RTL is the current one,
on six threads::

   make eco ECO_START=<run 18>/6_final.odb ECO_CORES=6 \
     DETAILED_ROUTE_END_ITERATION=6 ANTENNA_REPAIR_ROUNDS=0

The route was cut to 6 iterations and no antenna round, as in section 3,
because on run 11's base the flow's 20 iterations and antenna round did
not end within the time given. The patched synthesis took 364 s and the
stage 2,975 s (49 min 35 s), against 7,284 s on two threads in section 1.
The route step took 2,121 s of it. The stage wrote the ECO revision's
database, DEF, netlist, SDC, parasitics and GDS, and the GDS merge gave
13 warnings, as on run 11's base.

8.1 Patch
---------

The patch script found the 2 tie-rule cells (19 and 25 gates), 18 new
registers and 16 changed register pins, and wrote 658 patch cells. Of
their inputs, 207 had a choice of equal nets. The change session
reported the following::

   [INFO FLW-0254] ECO: 207 gate inputs on the nearest of their equal nets.
   [INFO FLW-0249] ECO: 33 patch gates on spare cells, 625 new cells.
   [INFO FLW-0250] ECO: 12 buffers keep the loaded nets within a fanout of 8.
   [INFO FLW-0251] ECO: 168 cells without a load removed.
   [INFO FLW-0255] ECO: repair of 1256 nets, 670 cells free to resize.
   [INFO RSZ-0035] Found 8 fanout violations.
   [INFO RSZ-0038] Inserted 10 buffers in 8 nets.
   [INFO FLW-0214] ECO route: 90788 cells held in place, 1383 nets to route again.
   ECO PATCH CHECK PASS: 12753 endpoints of the patched netlist match on 16384 vectors

Legalization moved the new cells by 28.6 um at most, against 157 um on
run 11's base. The repair found no slew or capacitance miss on the
placement estimate, only 8 nets past a fanout of 8.

8.2 Route
---------

Pin access took 10 min 25 s on six threads, and the detailed route ended
without a violation after its fifth iteration, as the following table
shows.

==========  ============  ============
Iteration   Time          Violations
==========  ============  ============
0           7 min 41 s    4,994
1           7 min 20 s    2,538
2           4 min 25 s    2,304
3           2 min 37 s    126
4           20 s          1
5           0 s           0
==========  ============  ============

The detailed route took 22 min 26 s and the route step 2,121 s::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 8 net violations.
   [INFO ANT-0001] Found 8 pin violations.
   [INFO FLW-0215] ECO route: 0 routing violations remain.

Because the router stops at zero violations, the flow's bound of 20
iterations would have given the same route. The antenna round was not run,
so the 8 antenna nets stand as the router left them. The antenna check
covers the whole block.

8.3 Count
---------

The count against run 18's database reads::

   base cells, not filler                            90972
   added                                               647
   removed                                             168
   resized (moved or not)                                2
   moved, same type                                      0
   all                                                 817  (0.90%)
   ECO COMPARE PASS: 0 cells moved, 627 untouched nets rewired, 817 cells changed (0.90%)

The added cells are the 625 new patch cells, the 12 fanout buffers of the
patch and the 10 buffers of the repair. The two resized cells are the
exchanged tie cells. ``make eco-frozen`` took the 168 removed cells into
the sign-off configuration's exceptions.

8.4 Timing
----------

The stage's extraction gave the following figures, against the same
extraction of run 18's database (``eco_report.tcl`` on the base copy) and
against the ECO on run 11's base of section 5.

==============================  ====================  ======================  ====================
Figure                          Run 18                ECO on run 11           ECO on run 18
==============================  ====================  ======================  ====================
slow, setup WNS / TNS           -0.134 / -0.78 ns     -30.03 / -104,871 ns    -3.842 / -30.9 ns
slow, hold WNS / TNS            -0.192 / -0.54 ns     -0.107 ns               -0.193 / -0.54 ns
fast, setup WNS / TNS           +3.678 / 0 ns         -2.289 / -15.5 ns       +3.678 / 0 ns
fast, hold WNS / TNS            -0.139 / -0.84 ns     -0.248 / -3.00 ns       -0.139 / -0.86 ns
slew misses                     0                     65                      0
capacitance misses              3                     89                      3
==============================  ====================  ======================  ====================

The reset and the long wires are gone. The asynchronous path group's worst
slack is +4.02 ns, and no slew or capacitance miss is new. A report of
every path with negative slack on the same parasitics finds 70 endpoints
that fail setup at the slow corner, grouped in the following table.

==========================================================  ======  ================
Endpoints                                                   Count   Slack (ns)
==========================================================  ======  ================
tie flag of port 1 (``spare_acs1_sg13g2_sdfrbpq_1_0/D``)    1       -3.84
tie flag of port 0 (``spare_acs0_sg13g2_sdfrbpq_1_0/D``)    1       -1.69
path metrics of port 1 (``u_acs.path_metric``)              14      -1.17 to -0.06
path metric of port 0                                       1       -0.12
record write data of both ports (``rec_din``)               48      -0.80 to -0.01
``rec_addr`` and ``rec_men``                                3       -0.70 to -0.03
``offset_sums`` of port 1, outside the patch                2       -0.13, -0.12
==========================================================  ======  ================

The remaining miss is logic depth, not wire. The worst path runs through
the base's add-compare-select of port 1 to ``_169987_/Y`` at 12.98 ns,
already past the required time of 12.45 ns, and then through 8 patch gates
(3.3 ns) to the tie flag. The tie flag taps the state-0 comparison at the
end of the decoder's own critical path. The patch's loads on the base nets
also slow the base paths that share them (``fanout3296/X``, a
``sg13g2_buf_1`` now at 8 loads, takes 0.80 ns), which is why path metrics
and record data bits outside the patch fail. A fix needs the tie flag
taken from the comparison's earlier terms or registered one cycle later,
and the patch's loads moved off the decoder's critical nets by buffers.

The resets of 13 of the 18 used spare flops are reset tree nets above the
leaves (``reset_net_1706``, a ``sg13g2_buf_16`` net, took 5 of them),
because the nearby leaves were full at 8 loads. Their recovery slack is
met. A new leaf buffer on such a net would keep the tree's shape.

8.5 Scan Shift
--------------

``make eco-scan-shift`` ran on the ECO's final database, whose netlist
holds every flop and latch (12,669) on the ten chains, and took 165 s::

   chain 0   length  1494  core_clk  PASS  2996 bits compared
   chain 8   length    79  host_clk  PASS  166 bits compared
   chain 9   length   641  ring_clk  PASS  1290 bits compared
   SCAN SHIFT PASS

8.6 Not Checked
---------------

The route ran without the antenna round, so the 8 antenna nets are not
the stage's result with the flow's settings. The sign-off command was not
run on the ECO configuration, and neither were the equivalence proof, DRC
and LVS of the ECO database. The stage still misses setup by 3.84 ns at
the slow corner, which the patch itself cannot close (section 8.4).

9. Sign-off by groups on run 18's ECO database
==============================================

The sign-off command ran on the ECO database of section 8 with
``signoff/coded_analyzer_eco.toml`` and ``--only frozen,equiv,structure,placement,slack,electrical,antenna``
on 4 threads (12 min). Structure, placement and frozen passed::

   PASS  frozen       6 of 6 items passed, 226 s
           note: placement: frozen.except allows 168 changes
   FAIL  equiv        5 of 6 items passed, 702 s
           fail registers: 16 of 12645 registers' next states differ from the synthesised netlist:
                u_sequencer.g_port[0].u_context.rec_din[0], ... and 11 more
           note: 18 registers of the synthesised netlist have no partner: u_port0.u_decoder.tie_seen, ...
           note: 18 registers of the final netlist have no partner: spare_acs0_sg13g2_sdfrbpq_1_0, ...
   FAIL  slack: setup -3.842 ns, 70 of 26381 endpoints; hold -0.075 ns at the fast corner, as the base
   FAIL  electrical: fanout, 4 patch gate outputs over 8 (eco__148379_/Y 25, eco__148381_/Y 13);
         the base's 3 capacitance misses and 7 unbuffered ports
   FAIL  antenna: 8 nets (no antenna round ran)

The equivalence proof pairs registers by name. The stage puts the 18 new
registers on spare flops and leaves their spare names, so the proof finds
no partner for them, and the 16 record registers that read them differ.
The used spares need the patched netlist's register names (the frozen
table then lists them as renamed). The fanout misses are patch gates that
the repair of the patch's nets did not split.

10. Run 18's Base with Register Names, Taps and a Parallel Tie Flag
===================================================================

The stage was changed at the four causes of section 9 and ran again on
run 18's final database, with the route stage's settings (20 iterations
at most and two antenna rounds) on four threads::

   make eco ECO_START=<run 18>/6_final.odb ECO_CORES=4

10.1 Causes and Fixes
---------------------

Register names. Each used spare flop now takes the instance name of its
register in the patched netlist (``u_port0.u_decoder.tie_seen$_DFF_PN0_``
and so on) at the end of the change session, after the route's
bookkeeping, so that its clock, reset and scan nets are not routed again.
The count takes such a cell once, as renamed, and ``make eco-frozen``
lists it under both names. A trial on section 9's database with the 18
spares renamed by hand showed the effect before the stage ran. The frozen
check failed on the spare names until both names were excepted, and the
equivalence proof paired every register. Only the two tie flags still
differed::

   FAIL  equiv        5 of 6 items passed, 556 s
           fail registers: 2 of 12663 registers' next states differ from the synthesised netlist: u_port0.u_decoder.tie_seen, u_port1.u_decoder.tie_seen

Wrong nets in the tie flags. The patch script matched nets by their
values on random vectors. The equality of two 10-bit sums is true on few
vectors, so such a net can match another function that is as rare, and
one that is constant on every vector becomes a tie cell. Section 9's
patch had three tie cells on inputs of its gates (``eco_tie_93``,
``_122`` and ``_298``, into an ``o21ai``, a ``nor3`` and a ``nor2b``),
which a synthesized netlist never has. The functional check before
routing uses random vectors too and passed. A gate output that fewer than
one vector in 64 sets, or clears, is now built from its gate, and a
constant comes only from a tie cell of the patched netlist.

Tie flag depth. The slow-corner path of section 8.4 formed the flag by
selecting the chosen sum and comparing the higher sums with it, behind
the choice. The patch now forms the three pairwise equalities of each
sum with the higher ones beside the comparisons, and the choice only
selects them (``tie_above[choice]``), for state 0 and for the closing
comparison alike. The function is unchanged for every input. An
induction proof of the old against the new add-compare-select in Yosys
(``equiv_make``, ``equiv_simple``, ``equiv_induct``, tie cell at 0)
proved all 1,235 points, and it failed on a planted wrong pair. ``make
eco-bench`` passed 16 of 16 items on the new patch.

Loads on critical nets. Before the change, the session reads the setup
slack of every base net that the patch names (placement estimate). A
base net under 1 ns passes its new loads to a ``sg13g2_buf_1`` tap at its
own pin nearest to them, so that its paths see one small load.

Fanout. The repair of section 8 left four patch nets over 8, although
its log reported 8 fanout violations and 10 buffers in 8 nets. Every net that a patch
cell, a used spare gate or a new register drives is now split by
``sg13g2_buf_2`` buffers beside its loads, halved across their wider
extent until no group is over 8, and the session stops if one such net
is left after the repair. Run on section 9's database, the same check
found the four nets that sign-off reported (``eco__148379__net`` with 25
loads, ``eco__148381__net`` with 13 and two with 10).

10.2 Patch and Change Session
-----------------------------

The patch script found the same 2 tie-rule cells, 18 new registers and 16
changed register pins as in section 8, and wrote 865 patch cells, against
658 there, because rare nets are now built from the patched netlist's
gates and the tie flags have their new structure. The change session reported the following::

   [INFO FLW-0259] ECO: setup slack of 2698 base nets that the patch names.
   [INFO FLW-0254] ECO: 228 gate inputs on the nearest of their equal nets.
   [INFO FLW-0249] ECO: 42 patch gates on spare cells, 823 new cells.
   [INFO FLW-0260] ECO: 96 base nets under 1.0 ns of slack pass their new loads to a tap buffer.
   [INFO FLW-0250] ECO: 30 buffers keep the loaded nets within a fanout of 8.
   [INFO FLW-0251] ECO: 207 cells without a load removed.
   [INFO FLW-0261] ECO: 0 buffers split the patch's nets to a fanout of 8.
   [INFO FLW-0255] ECO: repair of 1817 nets, 991 cells free to resize.
   [INFO FLW-0256] ECO: the repair added 0 buffers.
   [INFO FLW-0263] ECO: no patch net over a fanout of 8.
   [INFO FLW-0214] ECO route: 90749 cells held in place, 1938 nets to route again.
   [INFO FLW-0258] ECO: 18 spare flops renamed after their registers.
   ECO PATCH CHECK PASS: 12753 endpoints of the patched netlist match on 16384 vectors

No patch net of this patch was over a fanout of 8, so the split added no
buffer. Legalization moved the new cells by 20.6 um at most. The
equivalence proof of the sign-off command on the patched database before
routing (``--only equiv``) passed all 6 items in 66 s.

10.3 Route
----------

Pin access took 15 min 18 s on four threads, and the detailed route ended
without a violation after its sixth iteration, as the following table
shows. The detailed route took 3,190 s.

==========  ============  ============
Iteration   Time          Violations
==========  ============  ============
0           14 min 44 s   5,471
1           12 min 20 s   3,144
2           4 min 57 s    3,045
3           4 min 23 s    73
4           6 s           5
5           0 s           0
==========  ============  ============

The antenna check then found 16 nets, and the first antenna round
inserted 22 diodes::

   [INFO ANT-0002] Found 16 net violations.
   [INFO GRT-0015] Inserted 22 diodes.

The route of the antenna round repeated pin access (18 min 9 s) and
ended without a violation after its seventh iteration. It took 2,477 s,
as the following table shows.

==========  ============  ============
Iteration   Time          Violations
==========  ============  ============
0           10 min 21 s   435
1           10 min 2 s    45
2           23 s          25
3           16 s          4
4, 5        0 s           1
6           52 s          0
==========  ============  ============

No antenna net was left, so the second round did not run::

   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0215] ECO route: 0 routing violations remain.
   ECO route 5868.95 s

The route step took 5,869 s of the stage's 6,889 s (1 h 54 min), against 2,121 s
on six threads without an antenna round in section 8. The iteration
bound of the route stage was kept.

10.4 Count
----------

The count against run 18's database reads::

   base cells, not filler                            90972
   added                                               971
   removed                                             207
   resized (moved or not)                                2
   moved, same type                                      0
   renamed                                              18
   all                                                1198  (1.32%)
   ECO COMPARE PASS: 0 cells moved, 750 untouched nets rewired, 1198 cells changed (1.32%)

The added cells are the 823 new patch cells, the 96 tap buffers, the 30
buffers of base nets loaded past a fanout of 8 and the 22 antenna
diodes. The two resized cells are the exchanged tie cells. ``make
eco-frozen`` took the 207 removed cells and the 18 renamed spare flops,
under both names, into the sign-off configuration's exceptions.

10.5 Timing
-----------

The stage's extraction gave the following figures, against run 18's
database and the ECO of section 8, from the same procedure.

==============================  ====================  ====================  ====================
Figure                          Run 18                ECO of section 8      This run
==============================  ====================  ====================  ====================
slow, setup WNS / TNS           -0.134 / -0.78 ns     -3.842 / -30.9 ns     -0.543 / -4.30 ns
slow, hold WNS / TNS            -0.192 / -0.54 ns     -0.193 / -0.54 ns     -0.184 / -0.53 ns
fast, setup WNS / TNS           +3.678 / 0 ns         +3.678 / 0 ns         +3.678 / 0 ns
fast, hold WNS / TNS            -0.139 / -0.84 ns     -0.139 / -0.86 ns     -0.138 / -0.86 ns
slew misses                     0                     0                     0
capacitance misses              3                     3                     3
==============================  ====================  ====================  ====================

A report of every path with negative slack on the same parasitics finds
24 endpoints that fail setup at the slow corner, against 70 in section 8.
They are grouped in the following table.

==========================================================  ======  ================
Endpoints                                                   Count   Slack (ns)
==========================================================  ======  ================
tie flag of port 1 (``u_port1.u_decoder.tie_seen``)         1       -0.54
path metrics of port 1 (``u_acs.path_metric``)              9       -0.31 to 0.00
record write data of port 1 (``rec_din``)                   6       -0.51 to -0.04
``rec_addr[2]`` and ``rec_men`` of port 1                   2       -0.27, -0.08
``product`` of the sequencer's arithmetic unit              4       -0.23 to -0.02
``offset_sums`` of port 1, as in run 18                     2       -0.12, -0.11
==========================================================  ======  ================

The tie flag of port 0 now meets setup with +0.66 ns, against -1.69 ns
in section 8. The flag of port 1 reaches the base's choice net
``_169983_/Y`` at 11.41 ns, and its patch part takes 1.51 ns from there::

   0.254   11.666 v eco_tap_buffer_2/X (sg13g2_buf_1)
   0.197   11.864 ^ eco__147699_/Y (sg13g2_a21oi_1)
   0.210   12.074 v eco__147706_/Y (sg13g2_a21oi_1)
   0.845   12.919 ^ eco__148524_/Y (sg13g2_a221oi_1)
   0.007   12.926 ^ u_port1.u_decoder.tie_seen$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                   12.383   data required time

The last gate drives 0.042 pF with a slew of 0.89 ns to the spare flop,
which lies away from the state-0 logic, and the repair left it at the
smallest size because its slew is under the limit. The remaining miss of
the flag is that wire. A patch gate that drives a new register should be
placed beside the flop and sized for the wire, which the stage does not
yet do. The record data bits of port 1 end in the patch's new field multiplexer.
The worst, ``rec_din[1]``, reaches the base gate ``_146726_/Y`` at 12.58 ns
through the base's chain of record field buffers (``fanout3626`` to
``fanout3629``), and the patch gate ``eco__151755_`` adds 0.41 ns. The
worst ``product`` bit has no patch cell on its path, whose base nets carry
long wires (``_170175_/Y`` 0.113 pF, ``_144634_/Y`` 0.199 pF). Whether the
ECO's route lengthened them, and why the path metrics of port 1 lost up
to 0.3 ns against the base, was not traced in the time given.

10.6 Sign-off by Groups
-----------------------

The sign-off command ran on this database with
``signoff/coded_analyzer_eco.toml`` and ``--only frozen,equiv,structure,placement,slack,electrical,antenna``
on 2 threads::

   PASS  structure    6 of 6 items passed, 75 s
   PASS  placement    3 of 3 items passed, 117 s
   PASS  antenna      1 of 1 items passed, 184 s
   PASS  frozen       6 of 6 items passed, 266 s
           note: clock_tree: frozen.except allows 36 changes
           note: placement: frozen.except allows 225 changes
   PASS  equiv        6 of 6 items passed, 314 s
   FAIL  electrical   14 of 19 items passed, 751 s
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst hold15135/X 348.3 fF (at most 300), hold15146/X 312 fF (at most 300)
           fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[9] and 2 more
   FAIL  slack        32 of 39 items passed, 753 s
           fail setup/func/slow_1p08V_125C: -0.5426 ns (at least 0), u_port1.u_decoder.u_acs.path_metric[31]$_DFFE_PN0P_/Q to u_port1.u_decoder.tie_seen$_DFF_PN0_/D; 24 of 26381 endpoints miss, by 4.295 ns in all
           fail hold/func/fast_1p32V_m40C: -0.074406 ns (at least 0), u_port1.u_trace.u_writer.write_data[31]$_DFFE_PN0P_/Q to u_port1.u_trace.u_bank2.u_sram/A_DIN[31]; 10 of 26307 endpoints miss, by 0.2888 ns in all

The equivalence proof now pairs every register and passes, and the
frozen check passes with the renamed flops excepted. No antenna net is
left. No fanout item fails. The electrical failures are the base's three
capacitance misses at hold buffers and its seven scan inputs without a
buffer, as in section 9. Slack fails on the 24 setup endpoints of
section 10.5 and on the base's hold misses at the trace writer's bank
inputs, which are the same as in section 9. The shift mode's items fail
in the same way as the functional mode's.

10.7 Scan Shift
---------------

``make eco-scan-shift`` ran on the ECO's final database, whose netlist
holds every flop and latch (12,669) on the ten chains, and took 184 s::

   chain 0   length  1494  core_clk  PASS  2996 bits compared
   chain 8   length    79  host_clk  PASS  166 bits compared
   chain 9   length   641  ring_clk  PASS  1290 bits compared
   SCAN SHIFT PASS

10.8 Not Checked
----------------

The sign-off command ran only the groups of section 10.6. DRC, LVS, the
bench on the ECO netlist and the other groups were not run on this
database. The tie flag keeps its cycle, so no register stage was added
and ``make eco-trace-compare`` was not run again. The Yosys proof of the
tie function (section 10.1) was run by hand on the two versions of
``acs_array.sv`` and is not a make target. The stage still misses setup
at the slow corner by 0.54 ns on 24 endpoints (section 10.5), so the ECO
revision is not signed off.

11. Drivers of the New Registers and the Record Field Gate
==========================================================

The change session was modified at the causes of the misses of section
10.5 and run alone on the same copy of run 18's database and the same
patch, on three threads. No full stage was run, so the figures of this
section are estimates before routing.

11.1 Estimate Before Routing
----------------------------

The placement estimate of the change session misses the base's routed
wires. On section 10's patched database it gave -0.132 ns on one endpoint
and +0.61 ns at ``rec_din[1]``, where the routed database gave -0.543 ns
on 24 endpoints and -0.51 ns at ``rec_din[1]``. About 1 ns of that
difference lies on the base cells of the path, whose routed wires the
estimate misses.

The estimate of this section therefore reads the base's extracted
parasitics of the slow corner (sign-off's rules, +12% capacitance) on
every net whose pins the ECO did not change, and the placement estimate
on the others. A short OpenSTA session reads the patched database before
routing and the base's SPEF without the changed nets. The extraction of
the base gives run 18's figures (-0.134 / -0.779 ns). On section 10's
patched database the estimate gives -0.230 / -1.45 ns on 14 endpoints.
It puts the same endpoints first as the routed database does, but it is
about 0.3 ns optimistic on the patch's own paths, whose wires it
estimates.

11.2 Causes and Fixes
---------------------

Tie flag of port 1. The last gate of the flag, ``eco__148524_``, is an
``a221oi``, of which the kit has one size. It was placed at the mean of
its six connections, 244 um (Manhattan) from the spare flop that took
the register, and drove that wire in 0.85 ns. A patch gate that drives
the data pin of a register is now placed beside the flop and takes no
spare gate, so that its inputs' wires are driven by the gates behind it.
This applies to 34 gates. The flag's last gate then takes 0.30 ns in
the estimate. A patch cell whose output net spans more than 100 um
afterwards takes the next drive strength of its function where the kit
has one (about 60 cells, tap buffers excepted). ``repair_timing`` restricted to the patch's cells was
tried first, with a margin of 0.5 ns. It changed no cell, because its
worst endpoint lay on base cells held by dont-touch.

Record field gate. In run 18, ``rec_din[1]`` of port 1 ends in the base
gate ``_146777_`` (``a22oi_1``) beside its flop, which takes 0.153 ns.
The patch removes that gate and builds the new field multiplexer
``eco__151755_`` of the same type, which the mean of its connections
placed 60 um away, pulled by the tie count bit. The base gate
``_146726_`` before it then drove 0.022 pF against 0.005 pF, and the new
gate 0.020 pF against 0.003 pF, which together cost 0.48 ns on the
routed database. The patch also loaded the base's record field select
chain (``_144623_``, ``_144641_``, ``fanout3628`` and ``fanout3629`` one
load more each), whose paths have -0.08 ns (``rec_addr[2]``) to +0.18 ns
(``rec_din[1]``) of slack in run 18. No tap protected it, because the tap
rule read the placement estimate, which gave these nets more than 1 ns.
The multiplexer now lies beside its register by the rule above. The
stage extracts the base in a new step (``7_0_extract``, the report script
of step 7_2 on the base database), and the session reads the setup slack
for the tap rule on those parasitics. With both, 126 base nets take a
tap, against 96 in section 10.

Path metrics of port 1. On the routed databases, the path of section
10's worst path metric (``path_metric[8]``) follows the same cells as in
run 18. Its arrival grows by 0.39 ns, in small steps at base nets of the
state-0 sums and the choice that gained a patch load (``_169755_``
+5 fF, ``_169922_`` +5 fF, ``_169924_`` +14 fF and six more). The
patch's cells or taps are the added loads, so the cause is the patch and
not the route. With the tap rule on extracted slack, ``path_metric[8]``
goes from -0.052 to +0.059 ns in the estimate (section 11.3).

Decoder start of port 1. With the gates beside their registers, three
new loads of ``u_port1.dec_start`` lay far from it, and the register
drove 0.302 pF with a slew of 1.89 ns. The enable of the
decoder's clock gate then missed by 0.39 ns. A base net whose new loads
lie more than 100 um from its own pins now passes them to a tap too,
whatever its slack, which gives 198 taps.

Product bits. Section 10's worst ``product`` path starts at port 0's
``burst_power[1]``, a base net that lost one load to the patch (the
removed gate ``_231346_``), so it lost its wires and was routed again.
No patch cell or tap lies on the path. Whether that route made the wires
longer was not confirmed, and nothing was changed for it. The estimate
of this section cannot show such a path, because it gives every changed
net its placement estimate.

11.3 Trials
-----------

The trials are given in the following table, with the estimate of
section 11.1 on port 1's endpoints that section 10 named. The base row is
run 18's extracted database, which has no tie flag.

==========================================================  ================  =========  ========  ==========  =========  =========
Change session                                              WNS / TNS (ns)    Endpoints  Tie flag  rec_din[1]  Path       Clock
                                                                                                               metric[8]  gate
==========================================================  ================  =========  ========  ==========  =========  =========
Run 18 (base)                                               -0.134 / -0.78    8          none      +0.176      +0.056     met
Section 10                                                  -0.230 / -1.45    14         -0.230    -0.215      -0.052     met
Gates beside registers, sizing, extracted slack (0df8dc6)   -0.394 / -2.38    20         -0.122    +0.023      +0.059     -0.394
Taps also for loads over 100 um away (02eeb8f)              -0.204 / -0.98    11         -0.125    +0.023      +0.056     +2.290
Equal nets with 1 ns of slack first (not kept)              -0.204 / -1.02    10         -0.176    +0.023      +0.006     +2.290
No spare for the gates before the last gate (86e4c27)       -0.204 / -0.87    11         -0.020    +0.023      +0.056     +2.290
==========================================================  ================  =========  ========  ==========  =========  =========

The fourth trial took, for each new load, the nearest equal net with 1 ns
of setup slack before the nearest one. It made the tie flag and the path
metrics worse and was reverted. In the fifth, the gates that drive a
register's last gate take no spare gate either, because the tie flag's
worst path ran through a spare ``a21oi`` whose place lay up to 150 um from
the patch gate's own. The worst endpoint of the kept version is
``rec_addr[2]`` of port 1 (-0.204 ns, against -0.075 ns in run 18).
The patch still samples the record field select at three nets of its
chain, now through tap buffers, which together cost it 0.13 ns.
``rec_din[23]`` (-0.152 against -0.101 ns) lies on the same chain. The
tie flag of port 1 misses by 0.020 ns. Of the other misses of the last
row, five are run 18's own with its figures (``offset_sums[9]`` and
``[10]``, ``path_metric[25]``, ``[27]`` and ``[28]``). ``rec_men``
(-0.02 against +0.11 ns) and ``rec_din[22]`` (-0.01 ns) are the record
field chain's.

11.4 Count and Checks
---------------------

On the change session's output of commit 86e4c27, before routing and
without antenna diodes, the count reads::

   added                                              1054
   removed                                             206
   resized (moved or not)                               12
   renamed                                              18
   all                                                1290  (1.42%)
   ECO COMPARE PASS: 0 cells moved, 0 untouched nets rewired, 1290 cells changed (1.42%)

The 12 resized cells are the 2 exchanged tie cells and 10 spare gates
that the sizing step gave a stronger size. The stage's functional check
of the patched database passed for every trial of the table::

   ECO PATCH CHECK PASS: 12753 endpoints of the patched netlist match on 16384 vectors

``make eco-bench`` passed 16 of 16 items. The full stage (``make eco``)
was not run, so the route, the extracted timing, the sign-off command's
equiv and frozen groups and the scan shift were not checked on this
version. The base's extraction adds about 3 min to the stage, and the
change session took 3.5 min, against about 3 min in section 10. The
figures above are estimates before routing, which were about 0.3 ns
optimistic on section 10's patch paths.

12. Run 19's Final Database
===========================

``make eco ECO_CORES=3`` ran at 2c947c8 on run 19's final database, the
signed database of that commit, beside the closure stage and two sign-off
runs. The patched synthesis, the base's extraction and the change session
ended, with section 11's steps::

   [INFO FLW-0249] ECO: 36 patch gates on spare cells, 829 new cells.
   [INFO FLW-0264] ECO: 34 patch gates beside the registers that they drive.
   [INFO FLW-0260] ECO: 194 base nets under 1.0 ns of slack or with far new loads pass them to a tap buffer.
   [INFO FLW-0265] ECO: 61 patch cells take a stronger size for their wires.
   [INFO FLW-0263] ECO: no patch net over a fanout of 8.
   [INFO FLW-0214] ECO route: 90048 cells held in place, 2029 nets to route again.
   [INFO FLW-0258] ECO: 18 spare flops renamed after their registers.
   ECO PATCH CHECK PASS: 12753 endpoints of the patched netlist match on 16384 vectors

The route session was stopped after 76 min on three threads, in the
first iterations of its detailed route (2,551 violations at 30% of the
first), when the machine had 4 GB of memory left beside the two sign-off
runs and the clock report. The stage therefore wrote no
database on run 19, and the signed database has since become the closure
stage's, on which the stage is to run next.

13. Repeatability of the Change Session
=======================================

Section 12's rerun found that the change session named its split, tap
and fanout buffers in a different order from run to run. Its tap,
fanout and dead-logic loops took their nets from a sort of the net
objects, whose text is their address. At 34f3d39 they take the nets in
the order of their names.

The change session (step ``7_0_change``) then ran twice at 34f3d39, one
run after the other on two threads, each in its own copy of section 12's
change inputs (run 19's final database, its extraction and patch). The
two patched databases are equal byte for byte (``cmp``, 133,728,940
bytes), and the two logs have the same FLW lines, which are also those
of section 12's run before the change. Only the change session was run;
the route session, which runs on several threads, was not run twice.

14. Run 20's Closure Database
=============================

``make eco`` ran at 3f2bfe3 (ten routing threads) on run 20's closure
database, the signed base, from 12:48 beside the base's sign-off run on
four threads and, from 13:08, run 21's closure stage on six. The stage took 81 min (4,856 s), of which the route session
took 64.5 min with three detailed routes of 1,601, 1,057 and 1,060 s (14
antenna nets, then 1, then none). The cores were oversubscribed during
the first two. The change session's lines::

   [INFO FLW-0259] ECO: setup slack of 2687 base nets that the patch names.
   [INFO FLW-0244] ECO: 2 tie-rule cells exchanged for sg13g2_tielo.
   [INFO FLW-0254] ECO: 215 gate inputs on the nearest of their equal nets.
   [INFO FLW-0249] ECO: 36 patch gates on spare cells, 829 new cells.
   [INFO FLW-0264] ECO: 34 patch gates beside the registers that they drive.
   [INFO FLW-0260] ECO: 197 base nets under 1.0 ns of slack or with far new loads pass them to a tap buffer.
   [INFO FLW-0250] ECO: 26 buffers keep the loaded nets within a fanout of 8.
   [INFO FLW-0251] ECO: 207 cells without a load removed.
   [INFO FLW-0255] ECO: repair of 1918 nets, 1088 cells free to resize.
   [INFO FLW-0265] ECO: 61 patch cells take a stronger size for their wires.
   [INFO FLW-0263] ECO: no patch net over a fanout of 8.
   [INFO FLW-0214] ECO route: 90061 cells held in place, 2032 nets to route again.
   [INFO FLW-0258] ECO: 18 spare flops renamed after their registers.
   ECO PATCH CHECK PASS: 12753 endpoints of the patched netlist match on 16384 vectors
   [INFO FLW-0215] ECO route: 0 routing violations remain.

The count against the base database::

   base cells, not filler                            90293
   added                                              1081
   removed                                             207
   resized (moved or not)                               11
   moved, same type                                      0
   renamed                                              18
   all                                                1317  (1.46%)
   ECO COMPARE PASS: 0 cells moved, 842 untouched nets rewired, 1317 cells changed (1.46%)

As in section 4, the detailed router also rerouted nets whose pins did
not change (842). The stage's extraction of the result::

   slow max worst slack   -0.178 ns   total negative slack     -1.435 ns
   slow min worst slack    0.142 ns   total negative slack      0.000 ns
   fast min worst slack    0.010 ns   total negative slack      0.000 ns
   slew misses 1   capacitance misses 3

The slew and capacitance misses are the base's four pins, which the ECO
does not touch. The base database's own extraction read -0.156 ns on 4
endpoints (``runs/20_closure.rst``).

The sign-off command ran on the ECO revision whole, with ``-j 5 --record``
from 14:10 at a87df7e, beside the base's sign-off run (``runs/20_eco_signoff.txt``).
It ended at 16:32, after 2 h 22 min, with SIGNOFF FAIL: 26 groups passed, among them
DRC (3 of 3, density not checked), LVS (11 of 11), routing, antenna,
equiv (6 of 6), bench (16 of 16), gatesim (22 of 22), mutants, clocks and
ir, and four failed:

- slack: setup -0.178 ns on 18 of 26,383 endpoints (TNS -1.43 ns), worst
  port 1's add-compare-select from ``path_metric[71]`` to
  ``path_metric[35]`` through two base fanout buffers of size 1
  (``fanout3396`` on 87 fF and ``fanout3361`` on 96 fF, each with the same
  eight loads as in the base netlist); hold met (+0.014 ns);
- electrical: the base's slew miss and three capacitance misses;
- frozen placement: five spare gates that the patch took and the sizing
  step gave the next size moved in legalization, by up to 15 um. The
  frozen table of c612612 lists them, and a frozen-only run with it passed
  6 of 6;
- rtl: the proof of the final netlist against the patched RTL finds no
  partner for 108 RTL registers and 32 netlist registers, and 1,423 of
  12,947 next states differ, among them registers outside the change
  order's cones (the correlators' input magnitudes). The same netlist is
  proved equal to the patched synthesis and passes the bench. The cause
  has not been read.

The project's ECO checks passed on the same database: ``make
eco-trace-compare`` (every difference from the base is record word 15 or
a decision at a tie, in three of eleven cases) and ``make eco-scan-shift``
(all ten chains). The ECO revision's hand-off views passed their three
checks (``runs/handoff_views.rst``, section 5).
