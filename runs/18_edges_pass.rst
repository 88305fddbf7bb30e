..
   ==========================================================================
   18_edges_pass.rst
   Run 18: the edges floorplan from the tree to sign-off
   ==========================================================================

=======================================
Run 18: Edges Floorplan to Sign-off
=======================================

Run 18 took run 17's placed database (RTL of 327e48d, edges floorplan,
wirelength-driven placement) through the tree, global route, detailed
route and final stages of main at d53c65b to d70852c, in build17 with 8
threads up to global route and 14 after it. It is the first whole pass of
the region clock trees and of the edges floorplan.

1 Stage times
=============

The following table gives each stage's wall time from ``stage_times.txt``.
Synthesis, floorplan and placement are run 17's, whose keys the pass kept.

===================  ===========  =================================================
Stage                Wall time    Note
===================  ===========  =================================================
Synthesis            4.5 min      run 14's time, same key
Floorplan            2.8 min      run 16's time, same key
Placement            23.1 min     run 17
Tree                 18.0 min     margin repair, two setup and hold repairs
Global route         28.7 min     12.4 min of it in the two repairs
Detailed route       46.4 min     30.5 min to no violation, then one antenna round
Final                6.0 min      again with renamed nets (section 5)
Total                129.5 min    synthesis to the final GDS
===================  ===========  =================================================

The issue's aim of about 2.5 hours from synthesis to the base GDS holds.
Global route's repair, 77 to 93 min in runs 11 and 12, took 12.4 min.

2 Tree stage
============

The eleven clock boxes and their trunk came out as in runs 16 and 17::

   [INFO FLW-0218] Clock trunk of 71 repeaters, 11 region roots, 22 gates cloned.
   [INFO FLW-0221] Clock groups within 0.127 ns after 210 delay cells.
   [INFO FLW-0222] The tree stage left 925 hold buffers.
   worst slack max -0.81
   worst slack min 0.04
   tns max -0.94

The stage repeats run 17 exactly (same key, same figures). Of the 925
hold buffers, 547 end on a scan data input (SCD), 56 on a D pin and the
rest on other pins, counted on ``4_cts.odb``. Scan hold therefore still
dominates, and the chains are not yet ordered after the tree.

The project's clock report on the tree stage's database (slow corner,
functional mode, placement parasitics) gives the core clock's registers
4.115 to 4.560 ns, a spread of 0.445 ns. Grouped by the gate or root
above them, the groups' means lie within 0.09 ns, but single leaves at 8
to 13 buffer levels arrive up to 0.25 ns after their group's others (95
registers over 0.13 ns after the mean, among them port 0's correlator
history signs and port 1's bank control). The spread is therefore
inside the groups, from leaves that the tree builder left deeper, not
between the matched groups.

The worst setup paths of the stage (``make path_causes``) are six, all
with the launch clock 0.42 to 0.55 ns after the capture clock::

   slack   skew   wire   long   hold  cells depth  cause             endpoint
   -0.808  0.420  0.100  0.229  0.000  8.546    61  tree+logic depth  u_sequencer.u_arithmetic.result[14]
   -0.118  0.423  0.110  0.229  0.000  7.865    48  tree              u_sequencer.u_arithmetic.result[30]
   -0.010  0.493  0.174  0.358  0.000  7.345    36  tree              u_port0.u_trace.u_bank_control.bank_address[52]

3 Global route
==============

Global route had no overflow and 7.36 m of wire. Before repair the worst
setup slack was -2.23 ns and hold -0.15 ns, the worst path port 1's
correlator window sums, whose xnor2 drives 152 fF at 1.96 ns of slew.
The clock groups spread from 4.346 to 4.707 ns on the global routes and
were matched to within 0.146 ns with 277 delay cells. The repair took
setup to -0.23 ns (TNS -2.29 ns) with hold at +0.04 ns::

   Took 603 seconds: repair_timing -setup_margin 0.0 -hold_margin 0.05 ...
   [INFO FLW-0224] 5 chains of setup repair buffers, 76 cells.
   Took 143 seconds: repair_timing -setup_margin 0.0 -hold_margin 0.05 ...
   [INFO FLW-0223] Global route's repair added 242 hold buffers.

4 Detailed route
================

The detailed router reached no violation in its sixth iteration after
30.5 min on 14 threads (27,988, 9,572, 8,693, 194 and 7 in the first
five), with 5.62 m of wire and 650,107 vias. The antenna round found 27
nets, inserted 57 diodes and routed again to no violation in 5.1 min.
Four nets stay over the antenna ratio, the worst net13393 on Metal3 at
``fanout13396/A`` (ratio 927, at most 200).

5 Net names
===========

The first sign-off run of the final database reported an error in every
check that reads the netlist, and was stopped::

   ERROR: Cannot add cell `\clock_group_pad_1' because a signal with the
   same name was already created

and its parasitics check found 300 clock nets without parasitics. The
clock scripts name each trunk repeater, region root and group pad after
the net that it drives. A Verilog module cannot hold both, and a SPEF
reader takes such a net's nodes for the instance's pins (STA-1652 in the
flow's own report). The final and closure stages now rename such nets with
the suffix ``_net`` before anything else (``net_names.tcl``)::

   [INFO FLW-0240] Renamed 359 nets that shared an instance's name.

A second run on the renamed database finds none. With the clock nets'
parasitics read in full, the flow's final report moved from +0.14 to
+0.076 ns of setup and from -0.11 to -0.19 ns of hold (11 endpoints).
Run 18's tree stage still gave the clashing names; the clock scripts now
name the nets apart (``clock_region_net_*``, ``clock_trunk_net_*``,
``clock_group_net_*``) for the next pass, and the renaming step stays as a
guard that finds none there.

6 Sign-off of the final database
================================

``make signoff`` ran on the renamed final database at f697df1, from the kept
stage stamps, with ``signoff run -j 7`` and the project's checks beside it.
After 93 minutes the kernel's out-of-memory handler stopped the sign-off
process (8.7 GB resident), while the closure stage's sign-off, a clock
report session and the ECO stage's synthesis ran beside it::

   Out of memory: Killed process 23474 (python3) total-vm:12730068kB, anon-rss:8673992kB

By then every check group but drc had ended, and the run wrote no verdict
and no report file. The DRC deck processes ran on to their end. The
following table gives each group that did not pass; every other group
passed (lock, design, size, structure, bench with 16 items, coverage,
mutants, gatesim with 22, equivalence, rtl, crossings with 13, placement,
macros, grid, power, ir, corners, parasitics, clocks with 22, sdc,
constrained and exceptions).

============  ==========================================================================
Group         Result
============  ==========================================================================
slack         setup -0.134 ns at the slow corner, 8 of 26,363 endpoints (TNS -0.78 ns),
              worst port 1's candidate count into the sequencer's record word; hold
              -0.076 ns at the fast corner, 9 endpoints, worst port 1's trace writer into
              bank 2's ``A_DIN[31]``
electrical    3 capacitance misses at hold buffers (``hold15135/X`` 348 fF, at most 300);
              7 ports meet logic without a buffer (``scan_in`` 0 to 3 and 9 among them)
antenna       4 nets over the ratio after the one round (worst 927 on Metal3 at
              ``fanout13396/A``)
routing       passes; fails only on its pending row of run 11, which no longer applies
lvs           passes (12 items); fails only on its pending row of run 11
drc           no verdict; the deck runs ran on to their end (the extra rules' first part
              in 7,803 s) and found no marker but 2 NW.b1 at port 0's bank 3 (section 8)
============  ==========================================================================

The project's checks passed except the clock report (four-state,
trace-compare, floorplan check at 54.3% of the notched core, scan shift of
all ten chains, hand-off views, spare report). The clock report failed on
one leaf net with 7 sinks and 2 antenna diodes, which it then counted as 9
pins; it now counts no diode, as sign-off does. Run again on the same
database with the routed-database targets as checks, it gives the core
clock's registers 4.296 to 4.783 ns (0.487 ns, over the 0.30 ns target) and
every gate's registers within 0.089 ns of the free registers (target
0.10 ns). The late end is the same few leaves as at the tree stage, 11 and
12 buffer levels deep (port 1's bank control and near bank mux captures).

The flow's final report had read the same setup paths 0.21 ns better
(+0.076 ns). The closure stage's own extraction read -0.134 ns (TNS
-0.779 ns), equal to sign-off's.

7 Closure stage
===============

The closure stage repaired the routed database on 6 threads beside the
sign-off run and took 74 min. It put a buffer beside each of the 7 ports,
repaired slew and capacitance (14 buffers), setup (resizing) and hold (178
hold buffers), and estimated setup +0.024 ns and hold +0.050 ns before
routing. Its route::

   [INFO FLW-0214] ECO route: 90954 cells held in place, 410 nets to route again.
   Took 1630 seconds: detailed_route -droute_end_iter 20 ...
   [INFO ANT-0002] Found 12 net violations.
   [INFO ANT-0002] Found 1 net violations.
   [INFO FLW-0215] ECO route: 0 routing violations remain.
   ECO COMPARE PASS: 0 cells moved, 134 untouched nets rewired

On the routed wires its extraction read -0.063 ns of setup (TNS -0.116 ns)
and -0.056 ns of hold at the fast corner. Sign-off on the closure
database, run by groups (``--only``, with DRC in a run of its own), gave
19 groups passed, routing and lvs passed but for their stale pending rows,
and three open::

   fail setup/func/slow_1p08V_125C: -0.062979 ns (at least 0), u_port1.u_correlator.sample_symbol[2]$_DFF_PN0_/Q
        to u_port1.u_correlator.u_window.offset_sums[9]$_DFF_PN0_/D; 2 of 26363 endpoints miss, by 0.1161 ns in all
   fail hold/func/fast_1p32V_m40C: -0.028889 ns (at least 0), u_port1.u_trace.u_writer.write_data[28]$_DFFE_PN0P_/Q
        to u_port1.u_trace.u_bank0.u_sram/A_DIN[28]; 1 of 26289 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst hold15135/X 348.1 fF (at most 300)
   fail nets: 1 nets break an antenna rule: net16689 on Metal3 at u_port0.u_correlator.u_history.counts[226]$_DFF_PN0_/SCD
        (ratio 907.38, at most 200.00)

Its figures: 5.63 m of wire, 113.1 mW on the workload run, drop 0.078% on
VSS and 0.085% on VDD. The capacitance misses stay because the repair keeps
cell footprints and a delay cell has no stronger twin; the antenna net is
the new wire from port ``scan_in[2]``'s buffer to its first flop. The DRC
run of the closure database had not ended at the stop.

8 DRC markers
=============

The well deck's two NW.b1 markers lie at port 0's bank 3 (MX, x 20.1 to
804.6 um, y 1,144.6 to 1,336.0 um). One runs along the bank's top edge
(y 1,336.2 to 1,337.7 um), where the first row of the channel above it,
ROW_351, starts at y 1,338.12 um, 2.14 um above the macro: the keep-out of
2.5 um that the tapcell step checks holds for row ends beside a macro, not
for a row above or below one. The other runs along the bank's east edge
(x 802.1 to 803.8 um, y 1,144.6 to 1,290.5 um), inside the macro's outline,
where the rows start 3.26 um away at x 807.84 um; its cause is not yet
found. Run 11's 19 markers beside record buffer 1 are gone.

9 Next pass
===========

The changes below are on main after run 18 and have not been through a
pass. The tree stage orders the scan chains by clock leaf after the tree
(``runs/scan_order.rst``: 391 hold buffers against 925, 3 on scan data
inputs against 547). It also buffers every data port ahead of its repair,
the clock scripts name their nets apart from their cells, and the route
stage runs two antenna rounds. The order's trial also showed that the
detailed placement at the end of the tree stage takes setup from about
-0.03 to -0.81 ns, which is where run 18's -0.81 ns comes from.
