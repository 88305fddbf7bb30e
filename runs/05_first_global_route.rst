..
   ==========================================================================
   05_first_global_route.rst
   First clock tree and global route of the whole design
   ==========================================================================

==========================================
Run 5: First Clock Tree and Global Route
==========================================

This run took run 3's placement of commit 73d08d7 (the floorplan and place
stages were rebuilt unchanged after a constraint edit, with four threads)
through the spare clusters, the clock tree of run 4's third setting
(``buf_4`` and ``buf_8``, 300 um, no repeaters yet), the constraints read
again against the tree, and repair. It was stopped in global routing.

The post-tree hook reported, with placement parasitics::

   worst slack max -0.48        (3 endpoints, before repair)
   worst slack min -1.14        (1815 endpoints, before repair)
   [INFO RSZ-0046] Found 1815 endpoints with hold violations.
       final |  0 |  1716 |  0 | +0.8% |  0.050 |  0.000 | u_port1.u_correlator.u_history.signs[511]/SCD
   worst slack max 0.05
   worst slack min 0.03

so 1,716 hold buffers (0.8% of the area) closed hold at both corners, and
setup met again. The worst hold endpoints before repair were the address
pins of port 1's banks. Cell area after repair was 3.52 mm2, 48% of the
notched core by the flow's count of standard cells alone.

Global routing then ran its 30 extra iterations twice without removing the
overflow, and disabled the clock nets' non-default rule one net at a time.
A separate global route of the same database, allowed to finish with its
congestion, gave::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          369781        149259           40.36%             1 /  4 / 2432
   Metal3          686909        281533           40.99%             4 /  1 / 325
   Metal4          901958        144545           16.03%             1 /  7 / 28112
   Metal5         1173447        180584           15.39%             3 /  1 / 94
   Total          3132095        755921           24.13%             9 / 13 / 30963

Usage is low on every layer, so the overflow is local. Binned by place, it
lay over port 0's bank rows S1 and N2 (y = 1,080 to 1,620 um, x below
1,500 um) and over port 1's bank rows P1B and P1C (x = 1,800 to 3,300 um,
y = 540 to 1,080 um). The database showed why::

   gap port0 rows: 436 cells; port1 between bank rows 2/3 and 4/5: 8591

Port 0's back-to-back rows left a 20 um gap that global placement filled,
and port 1's banks 4 and 5 stood 172 um above banks 2 and 3, a band that
faces no macro pin. Cells in either gap can only be reached along it from
the channels, since the macros obstruct Metal1 to Metal4 above and below,
and Metal5 runs horizontally.

The floorplan was changed in ``flow/scripts/regions.tcl`` and
``macros.tcl``: port 1's banks 4 and 5 now sit back to back with banks 2
and 3 (20 um apart, as port 0's rows do), so the band goes to the front end
above them, and both gaps get a hard placement blockage. The clock tree and
the tie-rule change of commit 390d17a go into the next run with it.
