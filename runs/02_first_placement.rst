..
   ==========================================================================
   02_first_placement.rst
   First placement of the whole design at the real clock
   ==========================================================================

======================
Run 2: First Placement
======================

The RTL of 06:58 (depth 32, trace timing from n* + 8) was synthesized and
placed on the first estimated outline, 3,200 x 2,000 um with the northeast
notch, through floorplan, scan flop swap, power grid, global placement with
scan stitching, resizing, timing repair and detailed placement, with four
threads. It took 35 minutes, 17 of them in global placement.

The placed timing report reads::

   slow max worst slack   -0.034 ns   total negative slack     -0.034 ns
   slow min worst slack   -0.464 ns   total negative slack    -74.926 ns
   fast max worst slack    3.679 ns   total negative slack      0.000 ns
   fast min worst slack   -0.211 ns   total negative slack    -32.453 ns

The worst setup paths at the slow corner are::

   u_port0.u_reencoder.u_sums.stage_deviation[10]/D   7.88  7.92  -0.03 (VIOLATED)
   u_port1.u_decoder.u_acs.path_metric[60]/D          7.89  7.82   0.06 (MET)
   u_port1.u_reencoder.u_sums.stage_weighted[12]/D    7.90  7.78   0.12 (MET)
   u_port1.u_decoder.u_acs.path_metric[22]/D          7.90  7.74   0.15 (MET)

The first placement before this one (same run, before the constraints were
corrected) read -2.62 ns on paths from ``scan_en`` to the scan enables of
25,000 flops, timed at the functional period. Scan enable only changes in
the shift mode, which runs at 50 ns, and the flow's constraints were
corrected accordingly, with the reason beside the exception. The worst
functional path then was -0.89 ns in the re-encoder's deviation sum, which
repair brought to -0.03 ns.

Diagnosis. The worst path is the re-encoder's read data through the
half-beat select and the group sums, about 45 logic levels. The
add-compare-select loop is the next, at 7.82 ns of the 7.9 ns available,
which is twice the plan's estimate; it is the first to watch after the
clock tree. Hold misses are mostly on the SRAM inputs and are left for
repair after the clock tree.

Utilization over the notched core was 63.6% (3.44 mm2 of cells and macros),
which the floorplan check flags against 54 +- 4%. The outline moves to
3,456 x 2,160 um, which gives 53.6% at this size.

The following table compares the run with its targets.

=====================  ============================  ==================
Figure                 Run 2                         Target
=====================  ============================  ==================
slow setup WNS         -0.034 ns                     -0.43 ns or better
utilization            63.6%                         54%
scan chains            8 core, 1 host, 1 ring        10
=====================  ============================  ==================

Not checked in this run: clock tree, routing, hold repair, drop, antennas.
