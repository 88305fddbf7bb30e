..
   ==========================================================================
   06_frozen_rtl_regions.rst
   Frozen RTL placed on the new floorplan, and the unit regions tried
   ==========================================================================

============================================
Run 6: Frozen RTL and Unit Regions
============================================

Commit 390d17a (the frozen RTL, with the tie-rule cells) was synthesized,
placed on the floorplan of run 5's fix (port 1's banks 4 and 5 back to back
with banks 2 and 3, both gaps blocked) with eight threads, and given the
clock tree of run 4's final setting with its repeaters. Placement met setup
at the slow corner (worst slack 0.000 ns, hold -0.620 ns). After the tree
the worst setup path ran from bank 3 of port 0, whose clock pin the
builder's macro tree reached 1.34 ns after the bank's output register::

   4.595   11.437 ^ u_port0.u_trace.u_bank3.u_sram/A_DOUT[62]
   3.252   11.762   clock network delay (propagated)  (capture register)
                   -0.407   slack (VIOLATED)

``flow/scripts/macro_clocks.tcl`` moves each bank's clock pin to a leaf of
its output registers and removes the macro tree's idle buffers (85 of
them). With it the post-tree repair ended at -0.05 ns of setup (TNS
-0.14 ns) and +0.05 ns of hold at both corners, with placement parasitics.

A separate global route of the same placement, allowed to finish with its
congestion, still overflowed Metal4 by 24,226 (26,242 in all), again over
the bank rows. Its congested nets were the far bank muxes' captured data
(3,586 of 10,146 congested cells), port 0's demapper and the write data of
the banks::

   net33344: u_port0.u_trace.u_bank2.u_sram/A_DIN[46](610,1497) place33344/A(627,1502) place33345/X(627,1091)*

Global placement had put port 0's decoder and re-encoder south of S1, half
of each far mux on the far side of its banks, and bank write drivers on the
side away from the pins, so these nets cross a macro row where no layer can.

Placement regions for each port's decoder, re-encoder, reader and near mux
(C0, C1) and for the far muxes (the bands facing banks 4 and 5) were tried
twice. Created before global placement, they made it diverge::

   [INFO GPL-0017] Fixed instances area:       1267253.165 um^2   (fence_c0, 730,633 um2)
   [INFO GPL-0019] Utilization:                   -54.348 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

since it counts every blockage, the notch among them, as lying in every
region. Applied after global placement, moving 13,443 and 12,595 instances
into C0 and C1, they separated registers from the deeper logic of their
cones, and the repair after resizing started from a worst setup slack of
-16.4 ns (TNS -6,908 ns) on port 1's add-compare-select. Both were
withdrawn. The placement without regions was routed as run 7, with the
global route keeping its overflow and the detailed router bounded at three
iterations. A placement that keeps each unit on its banks' pin side, with
regions that the placer can use, is the next floorplan work.
