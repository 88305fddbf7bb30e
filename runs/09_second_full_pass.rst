..
   ==========================================================================
   09_second_full_pass.rst
   Second full pass on the outline for 54%, with unit regions
   ==========================================================================

==============================
Run 9: Second Full Pass
==============================

Run 9 took the frozen RTL (390d17a) through the whole flow on the outline
for 54% (3,568 x 2,230 um), with the unit regions of run 8, 130 um channels
between each port's bank columns, bank clocks matched to their output
registers, the 2 um keep-out beside the record buffers, eight threads. Its
stages are those of the commit that records this run; synthesis was reused
from run 7 (same inputs).

Clock tree
----------

The first tree of this placement (with each bank on the nearest free-clock
leaf) clocked the banks up to 2.8 ns after their output registers, which sit
behind the reader's clock gate. The bank's read access takes 6.95 ns at the
slow corner, so 1,040 read-path endpoints missed setup after the repair::

   6.951   13.226 ^ u_port1.u_trace.u_bank0.u_sram/A_DOUT[12]
   0.018   11.965 ^ u_port1.u_trace.u_near_mux.captured[12]$_DFF_PN0_/CLK
          -2.171   slack (VIOLATED)

Each bank now takes the net of its own clock root whose arrival lies
nearest 0.3 ns before its output registers' mean::

   [INFO FLW-0152] u_port0.u_trace.u_bank0.u_sram clocked from delaynet_96_core_clk (3.53 ns, registers 3.83 ns), 332 um away.

After the tree and its repair the slack with placement parasitics was
-1.252 ns (TNS -8.8 ns, 26 endpoints) for setup and +0.05 ns for hold.
The tree's register arrivals still spread from about 3.5 ns (gated
branches) to 4.7 ns (the free branch behind the builder's delay buffers and
the project's repeaters), which the clock report measures.

Global route
------------

The Metal2 adjustment of the channels, tried first, underflowed in the
router (``[WARNING GRT-0114] Underflow in reduce: cap, reducedCap: 0,
65533``) and was withdrawn. The stage's route with 15 congestion iterations
ended with::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          405015        163495           40.37%             1 /  4 / 168
   Metal3          751501        328040           43.65%             5 /  2 / 316
   Metal4          987824        234766           23.77%             1 /  5 / 243
   Metal5         1285088        307025           23.89%             5 /  1 / 189
   Total          3429428       1033326           30.13%            12 / 12 / 916

against 6,788 in run 7. The overflow lies at the south mouth of the
corridor beside port 0's banks (x 1,600 to 2,000 um, y 800 to 1,200 um) and
in channel 4; its nets are port 0's far bank beat (691 cells), the
configuration bus and the port front ends' buses. Since the route kept
overflow, the stage did not repair or add antenna diodes. Its estimate read
-13.79 ns of setup: the record word mux of the sequencer's port 0 context
drives nets of 0.3 to 0.44 pF from single-strength gates::

   1    0.316    4.540   13.262 ^ _230313_/Y (sg13g2_a221oi_1)
   1    0.443    7.789   21.051 v _230319_/Y (sg13g2_nand3_1)
   1    0.123    5.041   26.092 ^ _230321_/Y (sg13g2_o21ai_1)
                          -13.791   slack (VIOLATED)

Of 559 failing endpoints, 139 are port 0's correlator history signs and
most others lie in the sequencer's arithmetic and record contexts.

Detailed route
--------------

The detailed route ran iterations 0 to 4, then one round of antenna repair
and iterations 0 to 4 again, on eight threads::

   [INFO DRT-0199]   Number of violations = 28912.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 6422.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 5679.      (iteration 2)
   [INFO DRT-0199]   Number of violations = 457.       (iteration 3)
   [INFO DRT-0199]   Number of violations = 249.       (iteration 4)
   [INFO ANT-0002] Found 436 net violations.
   [INFO DRT-0199]   Number of violations = 13454.     (antenna round, iteration 0)
   [INFO DRT-0199]   Number of violations = 500.       (antenna round, iteration 4)
   [INFO ANT-0002] Found 27 net violations.

against 20,785 violations and 230 antenna nets in run 7. The bound of five
iterations was set for this session's time; the route was still
converging when it ended.

Final database and sign-off
---------------------------

The final stage first stopped on the flow's own drop analysis::

   [WARNING PSM-0039] Unconnected instance FILLER_249_16/VDD at location (19.680um, 952.560um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The same check on the placed database of run 9 fails alike, and on run 7's
routed database it reads ``All shapes on net VDD are connected``, so the
grid of the new floorplan leaves the cells west of about x = 200 um cut off
from both supplies. Its cause was not found in this session. The final
stage now leaves the drop to the sign-off command, and the grid and drop
misses stand in the pending list.

The final database fills 54.5% of the notched core (1.682 mm2 of cells,
1.994 mm2 of macros) and the floorplan check passes. ``make signoff`` then
ran whole at commit b759845 (the sign-off command on ten cores, the
project's checks beside it)::

   PASS  lock, design, size, structure, placement, coverage, equiv,
         crossings, macros, corners, gatesim (18 of 18), exceptions,
         constrained, sdc, power, mutants
   FAIL  bench        13 of 14 items passed   (case file race, below)
   OPEN  antenna      27 nets
   FAIL  grid         VDD and VSS: 2,000 pins and shapes cut off each
   FAIL  parasitics   the pending row of run 7's tie nets no longer fails
   OPEN  electrical   1,394 slew and 505 capacitance misses (slow)
   OPEN  slack        setup -22.782 ns (1,420), hold -2.132 ns (847)
   OPEN  clocks       port registers 1.12 ns from the mean (func, slow)
   ERROR ir           VDD and VSS are not in one piece
   OPEN  routing      247 rule violations, 49 shorts
   FAIL  lvs          VDD in 3 pieces, 6 shorts
   FAIL  rtl          the pending row of run 7 no longer fails (6 of
                      42,454 points rest on random cycles)
   drc                not ended when this record was written

and the project's checks beside it::

   PASS  four-state, trace-compare, check_floorplan_final (54.5%),
         scan-shift (all ten chains), handoff, spare_report
   OPEN  clock-report   register skew 1.415 ns (slow); port registers up
                        to 0.834 ns from the mean
   PROJECT CHECKS PASS

The bench group failed in that run on ``ERROR in case file
build/cases/noise.stim: has no end line``: the trace comparison among the
project's checks rewrote the case files while the bench read them.
``scripts/make_cases.py`` now replaces each case file in one step, and the
bench group, run again alone, passed 14 of 14 items.

Timing is worse than run 7's although the routing is far cleaner, because
the global route kept overflow and so skipped its repair, and the nets
detoured at the corridor mouth (0.3 to 0.9 pF on single-strength gates)
and the 1.2 ns gap between gated and free clock branches were never
repaired. Repair after a route that keeps its overflow was started as a
variant and stopped unfinished after repair_design had covered half the
nets in 10 minutes.

=======================  ==============  ==============
Figure                   Run 7           Run 9
=======================  ==============  ==============
Global route overflow    6,788           916
Routing violations       20,785          500
Antenna nets             230             27
Setup WNS, slow (ns)     -6.41           -22.78
Hold WNS (ns)            -0.97           -2.13
Utilization              57.6%           54.5%
Gate-level bench         9 of 18         18 of 18
Equivalence              12 bank clocks  proved
Crossings                not listed      13 of 13
=======================  ==============  ==============

Run 7's gate-level bench and equivalence figures come from a sign-off run
on a copy of its final database with the spare tie nets renamed; both
failed on the bank clocks that ``macro_clocks.tcl`` had put behind the
reader's clock gate.
