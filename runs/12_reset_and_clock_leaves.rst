..
   ==========================================================================
   12_reset_and_clock_leaves.rst
   Reset trees, clock leaf moves and padding
   ==========================================================================

====================================================
Run 12: Reset Trees, Clock Leaves and Padding
====================================================

Run 12 takes run 11's placement (same synthesis, floorplan and placement
stamps) and builds the clock tree stage again with three additions, each
from a reading of run 11:

- ``reset_tree.tcl`` rebuilds each synchronized reset of 64 registers or
  more as a balanced tree. In run 11 repair_design had buffered the core
  reset like any other net, into chains up to eleven buffers deep (nine
  of them ``sg13g2_buf_1``), about 7 ns from the synchronizer to a
  ``RESET_B`` pin.
- ``clock_leaves.tcl`` moves leaf buffers that hang more than 200 um from
  their branch point to a nearer branch net of the same clock root, and
  registers that the builder hung on a branch net without a leaf buffer to
  a nearby leaf net. Under the fanout limit of 8 the tree builder splits
  every branch point's sinks exactly in half, wherever they lie, and the
  repeaters that such far leaves then need made them 0.2 to 0.5 ns later
  than the other bits of their register bank.
- ``clock_padding.tcl`` puts a chain of ``sg13g2_buf_2`` ahead of every
  leaf whose registers arrive more than 50 ps before their clock's mean,
  and taps now serve late subtrees of 8 registers or more (16 before).

The run was made from a branch that held these three changes alone. The
macro-aware clock scripts of the last section came after it.

Clock tree stage
----------------

The first attempt stopped after 14 minutes in the reset script::

   [ERROR EST-0104] inconsistent parasitics state
   Error: cts.tcl, 90 EST-0104

The clock scripts before it edit the database after their last estimate,
and remove_buffers refuses such a state. The script now estimates the
placement parasitics again before it removes the old buffers. The second
attempt built the trees::

   [INFO FLW-0200] Moved 133 far clock leaves to nearer branch nets; 321 found none.
   [INFO FLW-0206] Inserted 826 buffers ahead of 734 early clock leaves.
   [INFO FLW-0211] _063367_: 11903 sinks, 2111 buffers removed (depth 11), 1707 added in 5 levels with 4 repeaters: ...
   [INFO FLW-0212] _063367_: RESET_B pins 1.977 to 3.047 ns after the gate, worst recovery slack 3.296 ns.

The table compares the clock tree stage of runs 11 and 12 (placement
parasitics, slow corner). The register spread and bank figures are from a
trial of run 12's scripts on the same placement, whose stage end matched
run 12's.

=============================================  ==============  ==============
Figure                                         Run 11          Run 12
=============================================  ==============  ==============
Core clock register arrival, spread            0.819 ns        0.568 ns
Mean spread within a register bank             0.115 ns        0.068 ns
Banks spread over 0.3 ns                       49              18
Core reset, worst recovery slack               +0.06 ns        +3.30 ns
Setup before the stage's repair (WNS)          -1.98 ns        -2.04 ns
Hold endpoints found by the stage's repair     1,988           2,007
Hold buffers inserted by that repair           1,692           1,591
Setup after the stage's repair (WNS / TNS)     -0.95 / -6.89   -0.95 / -5.74
Hold after the stage's repair                  +0.05 ns        +0.05 ns
=============================================  ==============  ==============

Global route
------------

Run 12's global route left 261 overflow (run 11: 230) and estimated
-9.49 ns of setup and -1.12 ns of hold before repair (run 11: -10.92 and
-1.10 ns). Setup repair reached -0.374 ns (run 11: -0.338 ns), and hold
repair started from 1,317 endpoints (run 11: 1,607) and stopped at
-0.651 ns on a scan data input of port 0's window (RSZ-0064)::

   final |       0 |      16 |            0 |    +0.8% |  -0.651 |  -5.751 | u_port0.u_correlator.u_window.symbols[422]$_DFF_PN0_/SCD

On the routes made after the repair the stage ended at::

   worst slack max -0.68
   worst slack min -0.65
   tns max -12.22

against run 11's -2.04, -1.00 and -17.25 ns. The stage took from 13:34 to
16:12, beside run 11's sign-off and closure stage. Run 12 went no further:
the clock scripts of the next section change its tree stage.

Clock wires round the macros
----------------------------

A fresh global route of run 11's stage database showed why the tree's
balance does not survive routing. The clock scripts measure with placement
parasitics, which draw straight wires through the macro rows. Routed, the
two nets that feed port 0's window history gate spread over 1,372 and 805
um but ran 4,118 and 3,110 um round port 0's double macro row, so its 824
registers came 1.56 ns late against 0.02 ns at the tree stage. Hold repair
at global route then put delay cells on the adder nodes that these
registers share with ``power_sum``, which cost run 11's worst path 2.15 ns
of setup. Of the 57 clock connections whose wire delay grew by more than
50 ps, 39 cross a macro. Repair at global route did not touch the tree,
and clock wires on Metal4 and Metal5 alone sped the whole tree by about
0.2 ns without curing the skew.

The clock scripts now measure every wire along the shortest path round the
macros and the notch (``clock_paths.tcl``): repeaters follow that path on
nets of any fanout, a gate whose clock goes round a row is fed from its own
side, a late gated group has its gate fed from an earlier net, bank clocks
take only nets with a clear path, and the global route stage warns when a
gated group moves by more than 0.1 ns against its free registers. A trial
of the stage without its timing repair, on run 12's placement, each variant
with a fresh global route before any repair, read:

=============================================  ==============  ==============
Figure                                         Run 12 scripts  Round the
                                                               macros
=============================================  ==============  ==============
Clock connections over 50 ps later routed      40              5
Largest gated group move on the routes         +0.60 ns        -0.26 ns
Port 0 window history group move               +0.45 ns        0.00 ns
Hold misses, fast corner, before repair        1,711           656
Worst of them                                  -0.98 ns        -0.44 ns
Registers spread on the routes                 2.28 ns         1.07 ns
Overflow                                       266             352
=============================================  ==============  ==============

With 400 um repeater stages the placement's clock wire estimate overstates
the routed wires, so most gated groups come 0.10 to 0.26 ns early on the
routes; with 200 um stages they stayed within 0.17 ns but far leaves came
up to 0.8 ns late. At the tree stage the project's clock report then fails
one scan-out register by 0.077 ns in the functional mode at the slow
corner. The rise in overflow was not traced. None of this has run through
the stage's repair, detailed route or sign-off, and the shift mode and the
typical corner were not measured.
