..
   ==========================================================================
   08_unit_regions.rst
   Unit regions during global placement, and the column channels
   ==========================================================================

=====================================
Run 8: Unit Regions and Channels
=====================================

Run 8 placed the frozen RTL (390d17a) on the outline for 54% (3,568 x 2,230
um) with placement regions for the units that face bank pins, eight threads,
commits d6cbbb2 to ff1f402.

The regions of run 6 had made global placement diverge, because the placer
counts every placement blockage, wherever it lies, against the free area of
each region. With the notch and channel blockages standing aside as
regions without a group, and the gaps between back-to-back rows cut out of
the rows, each region read its own area::

   [INFO GPL-0014] Region name: fence_c0.
   [INFO GPL-0017] Fixed instances area:            0.000 um^2
   [INFO GPL-0019] Utilization:                    41.718 %
   [INFO GPL-1001] Global placement finished at iteration 405

Timing-driven placement stopped on ``[CRITICAL RSZ-2008] buffering pin
_145014_/Y: wire step options empty`` with the regions, so placement is
wirelength-driven since.

The first placement started its repair at -14.9 ns. The worst path ran
through the address cone of port 1's reader (C1) and bank control (F1),
whose logic cells had taken alternate regions, so that the path crossed the
bank rows eleven times::

   _131498_/Y   sg13g2_nor2_1    1.597  ( 2429  572)
   _131500_/Y   sg13g2_o21ai_1   2.693  ( 2433  988)
   _131505_/X   sg13g2_a21o_1    3.098  ( 2431  575)
   ...
   _138261_/Y   sg13g2_nor2_2   18.853  ( 2305  992)

Logic more than three levels from a region's flops had also been left
outside its region. Every flop now carries a unit, the ones outside every
region the unit "top", logic cells take the majority unit of their
neighbours until none joins (six rounds), and port 1's writer and bank
control share C1 with the reader. The second placement started its repair
at -5.35 ns and ended it at -0.394 ns (TNS -1.2 ns, 7 endpoints), with
placement parasitics, and the floorplan check read 51.0%.

A global route of that placement (ten congestion iterations) still
overflowed::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          404410        149022           36.85%             0 /  2 / 227
   Metal3          752599        287953           38.26%             7 /  1 / 67
   Metal4          986542        203134           20.59%             1 /  3 / 8387
   Metal5         1285600        239564           18.63%             2 /  1 / 12
   Total          3429151        879673           25.65%            10 /  7 / 8693

The overflowing cells lay over the bank rows beside the 40 um between port
0's bank columns and beside channel 1 (61 um). Their nets were the far bank
muxes' beats (4,643 cells for port 0, 1,714 for port 1) and port 0's PDU
data (635): the router led them straight across the rows rather than round
through the corridor. Both gaps became 130 um channels (commit 8a95afa);
the placement and routing on them are run 9.

=====================  ======================  ======================
Figure                 Run 7 (no regions)      Run 8 (regions)
=====================  ======================  ======================
Repair start (ns)      not recorded            -5.35
Placement WNS (ns)     -0.05 (after the tree)  -0.394
Global route overflow  6,788 (after the tree)  8,693 (placement)
=====================  ======================  ======================

The probe global route of run 8 ran on the placed database, before the
tree; it was not routed further.
