..
   ==========================================================================
   07_first_full_pass.rst
   First full pass of the frozen RTL to GDS and sign-off
   ==========================================================================

===================================
Run 7: First Full Pass
===================================

Run 7 took the placement and clock tree of run 6 (commit 390d17a, the
floorplan with port 1's rows back to back, no unit regions) through the
project's global route, a detailed route of two iterations, filler cells,
density fill, the final reports and GDS, with eight threads. The stages
were the flow's ``make final``, restarted three times after the changes
below; each restart reran only the stages whose inputs had changed.

Global route, first with the flow's own stage, repeated its 30 congestion
iterations for each clock net whose wider rule it gave up (118 nets carry
one). With the clock nets on the default rule, 10 iterations left::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          369774        149814           40.52%             1 /  4 / 500
   Metal3          686909        277807           40.44%             7 /  0 / 176
   Metal4          901845        157452           17.46%             1 /  5 / 6066
   Metal5         1173421        236448           20.15%             5 /  0 / 46
   Total          3131949        821521           26.23%            14 /  9 / 6788

against 26,242 with the wider rules (run 6). The flow's stage then stopped
on its incremental route after power recovery (GRT-0116), which allows no
overflow, so ``flow/scripts/global_route.tcl`` routes once and writes the
guides. Its estimate read -4.52 ns of setup and -0.62 ns of hold, from the
nets that cross macro rows.

The first detailed route, bounded at 12 iterations, reported::

   [INFO DRT-0199]   Number of violations = 47362.     (iteration 0, 9 minutes)
   [INFO DRT-0199]   Number of violations = 19926.     (iteration 1, 6 minutes)

The flow's stage would then run up to five rounds of antenna repair, each a
further detailed route, and stop on any open net, so
``flow/scripts/detail_route.tcl`` routes with two iterations and writes the
database with its violations for the sign-off run.

The stages that ran to GDS are those of commit 8045848. The detailed route
ended after three iterations (iterations 0 to 2) with::

   [INFO DRT-0199]   Number of violations = 20785.

The final database fills 57.6% of the notched core with 1.642 mm2 of cells
(the tree, the repair and the spare clusters included, no filler), and the
floorplan check on it passes::

   utilization 57.6% (cells 1642206 um2, macros 1993762 um2, notched core 6317084 um2)
   outline for 54%: 3568 x 2230 um, die 7.957 mm2, notched core 6747707 um2

The sign-off command then ran by groups on the final database, in two
sessions beside the project's checks. Its timing groups read::

   FAIL  parasitics   0 of 3 items passed
   FAIL  electrical   6 of 19 items passed
   PASS  corners      12 of 12 items passed
   FAIL  slack        29 of 39 items passed
   PASS  exceptions   3 of 3 items passed
   FAIL  clocks       20 of 22 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          22 of 22 items passed
   figures: period_ns=8.51 setup_slack_ns=-6.4117 hold_slack_ns=-0.97099

   fail setup/func/slow_1p08V_125C: -6.4117 ns, u_port0.u_reencoder.rd_start/Q to u_port0.u_trace.u_reader_gate.u_cell/GATE; 563 of 26328 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.97099 ns, u_port0.u_trace.u_near_mux.captured[135]/Q to u_port0.u_trace.u_writer.write_row[2]/SCD; 58 of 26255 endpoints miss
   fail slew/func/slow_1p08V_125C: 1138 pins over; worst u_port0.u_trace.u_bank2.u_sram/A_DIN[61] 5.598 ns (at most 0.5952)
   fail slew/func/typ_1p20V_25C: 157.16 ps (at most 150), u_sequencer.g_port[0].u_context.rec_men/CLK; 3 of 12663 pins over

and its layout groups::

   PASS  placement    3 of 3 items passed
   FAIL  antenna      0 of 1 items passed   (230 nets)
   PASS  grid         7 of 7 items passed
   ERROR rtl, structure, crossings: Cannot add cell `\spare_acs0_tie_high_0' because a signal with the same name was already created

The setup, slew and capacitance misses lie on the nets that cross macro
rows, now detoured through the channels over several millimetres. The
netlist groups stopped because ``spares.tcl`` gave each spare tie cell and
its net one name, which Verilog does not allow; the script now names the
nets apart (commit d9680bd), and the same fault kept Verilator from
building the scan shift bench. The routing, macros, drc, lvs, gatesim,
power, ir, equiv and frozen groups had not ended or were not started when
this record was written.

The project's checks on the final database:

=====================  ======  ================================================================
Check                  Result  Figure
=====================  ======  ================================================================
floorplan              pass    57.6%, chains of 1,490 to 1,498 core flops, 79 host, 641 ring
spare flip-flops       pass    24 spare flops on leaves of 4 to 8 sinks, on the chains, data tied
hand-off LEF           pass    notch free on every layer, sample pins on the notch edges
TopMetal2              pass    no shape on layer 134
clock report           fail    core skew 1.49 ns (slow); port registers up to 0.58 ns from the mean
scan shift             fail    bench not built (the tie net names above)
four-state             pass    no control output unknown after reset (RTL)
trace comparison       pass    all nine cases identical to the cycle reference (RTL)
=====================  ======  ================================================================

The clock report holds port registers to 0.3 ns of the mean, which is
stricter than the sign-off's own window: the sign-off's clocks group passed
its port register items on the same database.

The first full pass shows that the floorplan, not the tree or the repair,
now limits the block: until each port's decoder, far bank mux and bank
write drivers are placed on the pin side of their macro rows, nets cross
rows that no layer can cross, and the routing, timing and electrical misses
above follow from them.
