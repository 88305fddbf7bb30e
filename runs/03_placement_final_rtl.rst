..
   ==========================================================================
   03_placement_final_rtl.rst
   Placement of the cycle reference RTL on the 54% outline
   ==========================================================================

==============================================
Run 3: Placement of the Reference RTL
==============================================

Run 2 found the outline too small (63.6% over the notched core) and placed an
RTL that still took the first trace symbol at n* + 8. This run places the
cycle reference RTL (commit 73d08d7: depth 24, first trace symbol at
n* + 4) on the outline that the first placement's area gives at 54%,
3,456 x 2,160 um, with the same flow settings and four threads. It took
34 minutes (``make place``).

Synthesis counted 69,911 cells without buffers, 1,000 fewer than run 1,
because the decoders at depth 24 hold 11,930 cells each against 12,600 at
32; the correlators grew by 170 cells each for the four-sample delay of the
symbol timing.

The placed timing report reads::

   slow max worst slack    0.040 ns   total negative slack      0.000 ns
   slow min worst slack   -0.651 ns   total negative slack    -73.696 ns
   fast max worst slack    3.574 ns   total negative slack      0.000 ns
   fast min worst slack   -0.269 ns   total negative slack    -30.086 ns

and its worst setup paths at the slow corner::

   u_port1.u_correlator.u_window.offset_sums[10]/D    7.86  7.82  0.04 (MET)
   u_port1.u_correlator.u_window.offset_sums[9]/D     7.89  7.79  0.10 (MET)
   u_port0.u_reencoder.u_sums.stage_weighted[12]/D    7.93  7.81  0.12 (MET)
   u_port0.u_reencoder.u_sums.stage_deviation[10]/D   7.90  7.72  0.17 (MET)
   u_port1.u_decoder.u_acs.path_metric[77]/D          7.78  7.56  0.22 (MET)

The floorplan check on the placed database passed::

   utilization 54.2% (cells 1430972 um2, macros 1993762 um2, notched core 6317084 um2)
   chain 0: 1490 flops of core_clk
   chain 8: 79 flops of host_clk
   chain 9: 641 flops of ring_clk
   FLOORPLAN CHECK PASSED

The larger outline spread the decoder's add-compare-select array less than
feared: its loop now has 0.22 ns of slack, and the worst path moved to the
correlator's offset sums. Hold misses, mostly at the SRAM inputs, are left
for repair after the clock tree.

The following table compares runs 2 and 3.

=====================  ===============  ===============  ==================
Figure                 Run 2            Run 3            Target
=====================  ===============  ===============  ==================
slow setup WNS         -0.034 ns        +0.040 ns        -0.43 ns or better
slow setup TNS         -0.034 ns        0 ns             \-
worst hold             -0.464 ns        -0.651 ns        after the tree
utilization            63.6%            54.2%            54 +- 4%
cells, no buffers      70,911           69,911           \-
=====================  ===============  ===============  ==================

Not checked in this run: clock tree, routing, hold repair, drop, antennas.
