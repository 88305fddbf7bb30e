..
   ==========================================================================
   scan_order.rst
   Scan chains ordered by clock leaf after the tree
   ==========================================================================

=========================================
Scan Chains Ordered by Clock Leaf
=========================================

1. Cause
========

Run 18's tree stage inserted 925 hold buffers (all ``sg13g2_dlygate4sd3_1``).
Followed through buffers and delay cells to the pins that they finally
reach, 555 of them end on a scan data input (SCD), 110 on a data input and
260 on other pins, mostly the banks' address and data inputs::

   [INFO RSZ-0046] Found 1034 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 925 hold buffers.

The chains are stitched by location after global placement, before the
tree exists. Neighbours on a chain then hang on different leaves, and
where the capturing flop's leaf arrives later than the launching flop's,
by more than the clock-to-output delay less the hold time, the scan data
input misses hold. On run 18's tree, 7,936 of the 12,659 links between
flops joined two different leaves, and 5,699 of those joined leaves
under different parent nets.

2. Fix
======

``flow/scripts/scan_order.tcl`` runs in the tree stage's hook after the
reset trees and before the constraints are read again and the stage
repairs. It numbers the clock leaves by a walk down the tree from each
clock port, which at each branch takes the child nearest to the last net
visited, so that siblings get neighbouring numbers. Each chain's flops are
then ordered by the number of their leaf, and within a leaf each next flop
is the nearest to the last. Only the SCD connections change, and
repeaters left without a load are removed.

Each chain keeps its flops, its first and last flop and so the links to
its ports, which also keeps the rule that no chain ends on a
synchronizer's first stage. A flop whose output feeds the next flop's data
input, directly or through repeaters, moves with that flop as one unit, so
a synchronizer's first stage stays right before its second. Clock pins do
not change, so each spare flip-flop keeps its leaf and its chain. After
the new links are made, each chain is traced again from ``scan_in`` to
``scan_out`` and must hold the same flops with the same ends, or the stage
stops (FLW-0116, FLW-0117). Both stops were seen on planted faults in a
copy of run 18's tree database: an SCD input disconnected 41 flops into
chain 3 stopped the first trace, and an order that left out one flop of
chain 3 stopped the second.

``SCAN_ORDER`` (flow/stages/cts.mk, part of the tree stage's key) turns
the step on by default; ``SCAN_ORDER=0`` keeps the placement stage's order.

3. Measurement on Run 18's Tree
===============================

A copy of run 18's tree database (build17, ``4_cts.odb``) was taken and
its 925 hold buffers removed with ``remove_buffers``, which left setup at
-0.808 ns and hold at -0.730 ns on placement parasitics. This is the end
of run 18's stage without its hold buffers, with the stage's setup and
slew repair and its detailed placement still in it, not the tree before
repair. Section 4 gives the stage itself from the tree on.
Two sessions on one thread each then ran the stage's own repair sequence
of ``post_cts.tcl`` (``repair_design`` with its margins,
``repair_timing`` with a hold margin of 0.05 ns, removal of the setup
buffer chains, a second ``repair_timing``, detailed placement), one of them
with the scan order first. The order reported::

   [INFO FLW-0118] Chain 0: 1494 flops on 280 leaves, leaf changes 1018 before and 311 after, outside the parent branch 655 before and 141 after.
   [INFO FLW-0118] Chain 9: 641 flops on 91 leaves, leaf changes 419 before and 144 after, outside the parent branch 266 before and 49 after.
   [INFO FLW-0119] Scan order: 10871 links moved, 2 idle repeaters removed, leaf changes 7936 before and 2720 after.
   [INFO FLW-0120] Scan links: 323.5 mm before, 470.8 mm after (flop to flop, Manhattan).

The following table gives the leaf changes of each chain.

=====  ======  ======  ===============  ===============  ===============  ===============
Chain  Flops   Leaves  Leaf changes     Leaf changes     Outside parent   Outside parent
                       before           after            before           after
=====  ======  ======  ===============  ===============  ===============  ===============
0      1,494   280     1,018            311              655              141
1      1,491   300     1,006            308              709              125
2      1,491   302     967              305              740              133
3      1,492   316     893              315              599              117
4      1,499   292     923              291              621              123
5      1,491   321     928              329              742              186
6      1,495   330     847              331              649              168
7      1,496   312     881              351              670              143
8      79      35      54               35               48               22
9      641     91      419              144              266              49
All    12,669  \-      7,936            2,720            5,699            1,207
=====  ======  ======  ===============  ===============  ===============  ===============

The results of the two repairs are compared in the following table. Slacks
are on placement parasitics at both corners, with the stage's
constraints.

==========================================  ===============  ===============
Figure                                      Placement order  Scan order
==========================================  ===============  ===============
Endpoints with hold violations              1,034            484
Hold buffers inserted                       926              391
Ending on a scan data input                 555              3
Ending on a data input                      111              120
Ending on other pins                        260              268
Buffers from repair_design                  1                30 in 20 nets
Setup before detailed placement (ns)        +0.005           +0.003
Setup after detailed placement (ns)         -0.687           +0.001
Setup TNS after detailed placement (ns)     -0.717           0
Hold after detailed placement (ns)          +0.041           +0.050
==========================================  ===============  ===============

The repair without the order repeats run 18's figures (926 hold buffers
against 925, 555 of them on scan data inputs in both). With the order, the hold buffers of the repair
fall by 58% and those on scan data inputs all but vanish. Of the three
that remain, two end on links between leaves under different parents,
where the chain passes from one unit's leaves to another's
(``u_port0.u_correlator.u_window.power_sums[21]`` to port 0's far bank
mux, ``power_sums[30]`` to port 1's history), and one on the link from
``scan_in[8]``, which the order keeps. The longer links cost repair_design
30 buffers and 46 resized cells for slew.

Setup before detailed placement is the same in both sessions. Detailed
placement after the repair moved cells by up to 124 um in both and left
-0.687 ns at ``u_sequencer.u_arithmetic.result[14]`` in the first and
+0.001 ns in the second. The stage of section 4 ends at -0.82 ns after the
same step with the order, so this difference is not a gain of the order.

4. Tree Stage with the Order
============================

The tree stage was run with ``SCAN_ORDER=1`` on run 18's placed database,
on 2 threads where run 18 used 8. Every other FLW and CTS line of its log
is the same as run 18's, the clock group rounds and bank clocks included,
so the tree is the same. The following table compares the two stages,
slow corner for setup, both corners for hold, placement parasitics.

==========================================  ===============  ===============
Figure                                      Run 18           With the order
==========================================  ===============  ===============
Setup before repair (ns)                    -2.10            -2.62
Hold before repair (ns)                     -0.73            -0.73
Buffers from repair_design                  389 in 309 nets  412 in 322 nets
Cells resized by repair_design              368              403
Endpoints with hold violations              1,034            484
Hold buffers                                925              391
Ending on a scan data input                 555              3
Setup at the end (ns)                       -0.81            -0.82
Setup TNS at the end (ns)                   -0.94            -0.96
Hold at the end (ns)                        +0.04            +0.05
Hook after the tree                         782 s            865 s
Stage wall time                             17 min 55 s      19 min 46 s
                                            (8 threads)      (2 threads)
==========================================  ===============  ===============

The worse setup before repair comes from the longer scan links, which
repair_design then buffers. The first repair_timing, setup and hold
together, took 146 s in run 18 and 157 s with the order.

5. Global Route
===============

The global route of ``global_route.tcl`` (layers, adjustments, the
pre-route script, pin access and the route itself, without the clock group
matching and repair that follow there) was run on both databases of
section 3, on one thread each. Both routed without overflow. The
following table gives the figures, setup and hold on global route
parasitics before the stage's repair.

==========================================  ===============  ===============
Figure                                      Placement order  Scan order
==========================================  ===============  ===============
Wire length (m)                             7.357            7.473
Usage of all layers                         20.42%           20.89%
Metal5 usage                                8.31%            9.04%
Overflow                                    0                0
Setup (ns)                                  -2.335           -2.552
Hold (ns)                                   -0.206           -0.223
==========================================  ===============  ===============

The ordered database has 0.116 m (1.6%) more global route, with 535 fewer
hold buffers in it, against 0.147 m more flop to flop distance on the
chains. The order makes more long links. Links over 1 mm rose from 4 to 24
and links over 500 um from 20 to 97. The longest, 2.9 mm on chain 0, runs
from port 1's far bank mux to port 0's window. On the global routes the ordered database has 324 setup
endpoints below zero and 60 hold endpoints, none of them a scan data
input. Its worst setup path runs from
``u_port1.u_correlator.sample_symbol[2]`` to ``offset_sums[10]`` of port
1's window, through a net of 700 um from the flop (y 771 um) to its logic
(y 64 um). That net is the same in both databases apart from its scan
load, which lies within 20 um of the flop in both.

6. Checks on the Ordered Databases
==================================

The floorplan check (``scripts/check_floorplan.tcl``) passed on both
databases of section 3 and on the stage's database of section 4, with the
same chain lengths in all three. The spare report passed on both ordered
databases, with its 24 spare flip-flops each on its leaf and linked in and
out of a chain.

``scripts/scan_shift.sh`` stopped in Verilator before simulation on the
ordered database, and it stops in the same way on run 18's own tree
database::

   %Error: .../netlist.v:286073:23: Unsupported in C: Instance has the same name as variable: 'clock_group_pad_1'

The clock scripts name 292 nets after the cells that drive them
(``clock_group_pad_*``, ``clock_trunk_*``, ``clock_region_*``), and
Verilog gives nets and instances one name space. On copies of both
ordered databases with those nets renamed (``_net`` appended), all ten
chains traced and shifted::

   chain 0   length  1494  core_clk  PASS  2996 bits compared
   chain 9   length   641  ring_clk  PASS  1290 bits compared
   SCAN SHIFT PASS

7. Not Run
==========

The global route stage's repair, detailed routing and sign-off have not
run with the order. The clock scripts' net names are left as they are,
so ``make scan-shift`` on a database after the tree stage fails with or
without the order until they change.
