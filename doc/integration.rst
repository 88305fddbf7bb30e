..
   ==========================================================================
   integration.rst
   Placing, supplying, clocking and testing the block
   ==========================================================================

=====================================
Coded PHY Analyzer: Integration Notes
=====================================

1 Block
=======

The analyzer is delivered as the hard block ``coded_analyzer`` in two
revisions. The base revision is the design of the block specification. The
ECO revision carries the change order of section 9, made by a script on the
routed base database, so it keeps the base's outline, pins, supply straps
and clock tree. Chip integration takes the views of the following table for
each revision. ``make handoff`` writes them into ``build/handoff/base`` and
``build/handoff/eco`` from each revision's final database.

===========  ====================================  ==============================================================
View         File                                  Content
===========  ====================================  ==============================================================
GDS          ``coded_analyzer.gds``                layout with the SRAM macros merged in
LEF          ``coded_analyzer.lef``                abstract with the notched outline, pins, supply pins and
                                                   obstructions
Liberty      ``coded_analyzer_slow.lib``,          timing model at the kit's corners: slow (1.08 V, 125 C),
             ``coded_analyzer_typ.lib``,           typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
             ``coded_analyzer_fast.lib``
SPEF         ``coded_analyzer_slow.spef``,         parasitics of each corner, with the capacitance of the kit's
             ``coded_analyzer_typ.spef``,          nominal extraction rules scaled by 1.12, 1.00 and 0.88 as
             ``coded_analyzer_fast.spef``          at sign-off
Netlist      ``coded_analyzer.v``                  logical netlist without supply pins, fillers, taps and
                                                   antenna diodes
Netlist      ``coded_analyzer_physical.v``         every instance, with supply pins
SDC          ``coded_analyzer_func.sdc``,          constraints of the functional and the scan shift mode, with
             ``coded_analyzer_shift.sdc``          the port budgets resolved on this layout
===========  ====================================  ==============================================================

Each Liberty view is written in an OpenROAD session that holds only its own
corner, because a fast view written with the slow corner loaded as well
takes the slow corner's clock-to-output. The views are written from the
flow's final constraints, in which ``test_mode`` and ``scan_en`` are free,
so they hold the arcs of both modes. ``make handoff`` checks that every
clock-to-output and insertion delay falls from the slow to the typical to
the fast view, that the hand-off LEF leaves the notch and TopMetal2 free,
and that the GDS holds no TopMetal2 shape.

Unless stated otherwise, the figures in this document are those of the base
database that sign-off reads, which is run 23's trim database. The trim
stage follows the closure stage, and on run 22's closure database it added
six buffers, one beside a driver over its capacitance limit and five beside
slow gates of setup paths, four of them on the arithmetic unit's worst
path. The figures come from the base revision's views of that database,
from its sign-off run at commit 0cb1095, which ended with SIGNOFF PASS, and
from the project's checks on it. Only the fault comparison of section 8
still gives run 18's figures, and its introduction says so. Section 9
compares the ECO revision's views of the same database with the base's.

2 Outline and layers
====================

The block is 3,568 x 2,230 um with its origin at the southwest corner. Its
northeast corner is notched out from x = 2,319.2 um and y = 1,338.0 um to
the block's corner (1,248.8 x 892.0 um), so that the chip can place the
capture front end there, beside the receive pads and the sample pins. The
footprint without the notch is 6.843 mm2. The LEF gives the notched outline
as a polygon on the OVERLAP layer.

The block keeps the layers of the following table over its footprint. The
notch is free on every layer, and TopMetal2 is free over the whole block.
Run 23's trim database carries no signal wire on Metal1, which holds only
the router's vias down to the cell pins.

=============  ================================================  ===========================================
Layer          Use inside the block                              In the LEF abstract
=============  ================================================  ===========================================
Metal1         cell rails and cell pins                          obstructed over the footprint
Metal2         signals, pins of the south edge and of the        obstructed over the footprint, pins at the
               notch's horizontal edge                           edge
Metal3         signals, pins of the west edge and of the         obstructed over the footprint, pins at the
               notch's vertical edge                             edge
Metal4         signals, supply stripes of the SRAM macros        obstructed over the footprint
Metal5         signals and horizontal supply straps              obstructed over the footprint
TopMetal1      vertical supply straps, which are the supply      obstructed over the footprint, supply pins
               pins
TopMetal2      none                                              free, for the chip's supply rails
=============  ================================================  ===========================================

TopMetal2 lines of the chip that are wider than 5 um and run side by side
for over 50 um must keep 5 um between them (the kit's rule TM2.bR), over the
block as elsewhere.

3 Pins by edge
==============

Every signal pin is a 0.2 um wide shape that reaches 1 um into the block
from its edge. The pins of run 23's trim database lie as in the following
table, which is read from the base revision's hand-off LEF and gives the
centre of the first and of the last pin of each group along its edge. The
LEF and the database hold the same pin shapes, and they are those of runs
18, 20 and 22. The north and east edges carry no pin.

=====================  ======================  ======  ==============================
Edge                   Pins                    Layer   Position (um)
=====================  ======================  ======  ==============================
South (y = 0)          ``host_rd_addr``        Metal2  x 60.00 to 614.88
                       ``host_rd_en``                  x 684.48
                       ``host_rd_release``             x 753.60 to 823.20
                       ``host_clk``                    x 877.92
                       ``host_rst_n``                  x 950.88
                       ``host_rd_data``                x 1,006.08 to 1,714.56
                       ``host_rd_ready``               x 1,737.60 to 1,760.64
                       ``host_rd_slot``                x 1,783.20 to 1,806.24
                       ``host_rd_valid``               x 1,829.28
                       ``core_rst_n``                  x 1,904.16
                       ``core_clk``                    x 1,914.24
West (x = 0)           ``scan_en``             Metal3  y 236.88
                       ``scan_in``                     y 241.92 to 286.86
                       ``scan_out``                    y 291.90 to 336.84
                       ``test_mode``                   y 341.88
                       ``status_busy``                 y 351.96 to 367.08
                       ``status_crc_ok``               y 381.78 to 396.90
                       ``status_done``                 y 412.02 to 427.14
                       ``status_sync``                 y 441.84 to 456.96
                       ``ring_clk``                    y 467.04
                       ``ring_in_data``                y 472.92 to 515.34
                       ``ring_in_valid``               y 521.64
                       ``ring_out_data``               y 527.52 to 569.94
                       ``ring_out_valid``              y 575.82
                       ``ring_rst_n``                  y 582.12
Notch, vertical        ``p0_sample_i``         Metal3  y 1,605.66 to 1,762.74
(x = 2,319.2)          ``p0_sample_last``              y 1,777.02
                       ``p0_sample_q``                 y 1,791.30 to 1,947.96
                       ``p0_sample_valid``             y 1,962.24
Notch, horizontal      ``p1_sample_i``         Metal2  x 2,339.04 to 2,517.12
(y = 1,338.0)          ``p1_sample_last``              x 2,533.44
                       ``p1_sample_q``                 x 2,549.28 to 2,727.36
                       ``p1_sample_valid``             x 2,743.68
=====================  ======================  ======  ==============================

Bus bits rise with the position along the edge, from bit 0 at the first.
Against run 11, the edges floorplan moves port 1's sample pins west along
the notch's horizontal edge and packs the west edge's pins between 236.88
and 582.12 um, and the south edge's pins lie up to 105 um further east.
The sample pins are reached from the notch, on the layer of the pin. The
hand-off LEF check holds the strip in front of each sample pin, across the
notch to the block's edge, free of every other shape on that layer.

4 Supply
========

4.1 Supply pins and feeding rails
---------------------------------

The block has one supply, VDD at 1.2 V nominal, and its ground VSS. Each
of the two pins is a set of vertical TopMetal1 straps, 6 um wide, placed as
given in the following table, which is read from the base revision's
hand-off LEF of run 23's trim database and holds for runs 18, 20 and 22
as well. Straps east of the notch's vertical edge end below the notch. The
edges floorplan left the straps where run 11 had them.

=====  =======  ===========================  =====================================================
Net    Straps   x of the centre (um)         Extent in y (um)
=====  =======  ===========================  =====================================================
VDD    35       80.08 + 100 n, n = 0 to 34   11.12 to 2,219.08, or to 1,336.36 for x above 2,319
VSS    36       30.08 + 100 n, n = 0 to 35   10.71 to 2,219.49, or to 1,336.36 for x above 2,319
=====  =======  ===========================  =====================================================

The chip feeds the block from horizontal TopMetal2 rails on a pitch of
200 um for each net, VDD at y = 50 + 200 n um and VSS at y = 150 + 200 n um,
eleven rails of each net across the block's height. Each rail joins every
TopMetal1 strap of its net that it crosses by TopVia2, which gives 337 VDD
and 331 VSS feed points. The block's supply configuration lists exactly
these points, and each of them lies on a strap of its own net and on no
strap of the other net in that LEF. The drop of section 4.2 is computed
for them.

4.2 Drop budget
---------------

The static drop is limited to 3% on each rail, 36 mV at 1.2 V (block
specification, section 11). The limit is shared between the block and the
chip, because their drops add. The sign-off run of run 23's trim
database computed the block's own drop with the supply ideal at each feed
point, at the typical corner and the workload's power of 114 mW (about
95 mA), as given in the following table. The chip's grid from its pads to
the feed points may take the rest.

=====  =====================  ================  ===================================
Net    Block's drop           Share of 3%       Left for the chip
=====  =====================  ================  ===================================
VDD    1.58 mV (0.13%)        4.4%              34.4 mV (2.87%)
VSS    0.96 mV (0.08%)        2.7%              35.0 mV (2.92%)
=====  =====================  ================  ===================================

These figures come from the ir and power groups of that sign-off run, both
of which passed. The ECO revision's sign-off run gave the same drops in its
ir group, which passed, and runs 20 and 22 gave them at the same power.
With the same feed points, run 18 had drawn 113 mW and dropped 1.03 mV on
VDD and 0.94 mV on VSS, and run 11 had drawn 118 mW and dropped 1.69 mV
and 1.32 mV.

5 Clocks and port timing
========================

5.1 Clocks
----------

The three clocks of the following table are mutually asynchronous. Every
crossing between them inside the block passes a synchronizer, so the chip
needs no relation between them. In the shift mode all three run at 50 ns.

========  ============  ============  ==============================================
Clock     Port          Period (ns)   Registers
========  ============  ============  ==============================================
Core      ``core_clk``  8.51          both ports, sequencer, record buffer port A
Host      ``host_clk``  10.0          host bridge, record buffer port B
Ring      ``ring_clk``  40.0          ring node and registers
========  ============  ============  ==============================================

The base revision's Liberty views of run 23's trim database carry each
clock's insertion delay from its pin to the registers and macros as the
least and largest clock tree path. They are given in the following table
with the mean register arrival that the sign-off run measured on the same
database in the functional mode.

========  =======  ==========  ====================  ============
Clock     Corner   Least (ns)  Mean, sign-off (ns)   Largest (ns)
========  =======  ==========  ====================  ============
core_clk  slow     1.22        4.39                  4.76
core_clk  typical  0.78        2.79                  3.00
core_clk  fast     0.55        1.93                  2.06
host_clk  slow     0.97        1.21                  1.26
host_clk  typical  0.62        0.77                  0.81
host_clk  fast     0.44        0.53                  0.57
ring_clk  slow     1.14        1.57                  1.38
ring_clk  typical  0.75        0.99                  0.91
ring_clk  fast     0.54        0.68                  0.65
========  =======  ==========  ====================  ============

Sign-off's mean includes the delay of the driving cell that the SDC sets at
each clock port (``sg13g2_buf_4``), which the views leave out. Without it
the mean at the slow corner is 4.30, 1.03 and 1.26 ns for the core, host and
ring clock, and 1.89, 0.47 and 0.59 ns at the fast corner, measured in
separate sessions on run 23's trim database and the slow and fast views'
parasitics. The same sessions with the driving cell give sign-off's means to
the picosecond. The core clock's least path ends at an SRAM macro, since the
project's clock report on the trim stage's extraction puts the earliest
core macro at 1.32 ns and the earliest core register at 4.18 ns at the
slow corner.

At sign-off the core clock's registers spread from 4.18 to 4.86 ns at the
slow corner (0.67 ns), and sign-off's clock group passed. The project's
clock report, which holds the core registers within 0.30 ns and each gate
group within 0.10 ns of the free registers, reads the same 0.672 ns on the
trim stage's extraction, with eleven gate groups 0.107 to 0.211 ns from
the free registers (it read 0.443 ns and 0.080 ns from the global routes'
estimate before run 24), so both targets stand open in the pending list. The chip's clock tree should take each
clock pin as a sink with the Liberty's insertion delay, so that the chip's
registers on a port path are clocked together with the block's.

5.2 Port timing
---------------

The block was signed off against the port budgets of the following table,
which the SDC views of run 23's trim database hold. Each budget counts from
the mean clock arrival at the block's registers, and each minimum delay is
0 ns. In the functional mode ``test_mode`` and ``scan_en`` are held at 0 by
case analysis.

=====================  ========================  ==========================
Ports                  Budget                    Clock
=====================  ========================  ==========================
Port 0 and 1 samples   input 3.4 ns              core
Status                 output 4.2 ns             core
Host read              input and output 5.0 ns   host
Register ring          input and output 18 ns    ring
Scan and test          20% of the period,        the chain's clock, or all
                       10 ns in shift            three for the controls
=====================  ========================  ==========================

The base revision's Liberty views of run 23's trim database carry the arcs
of the following table, which count from the clock edge at the block's
clock pin. They hold no derate and no clock uncertainty, which the chip
applies itself. Setup and hold are the constraints on an input. A negative
setup allows the input to change after the edge at the pin, because the
block's registers are clocked one insertion delay later. Clock to output is
given at the least load of each table (1 fF), and the tables run to 0.3 pF
or more. Each cell gives the least and the largest value over the group's
pins, rising and falling.

=====================  ================  ================  ================  ================
Ports                  Arc               Slow (ns)         Typical (ns)      Fast (ns)
=====================  ================  ================  ================  ================
Port 0 samples         setup             -3.21 to -2.81    -2.07 to -1.84    -1.46 to -1.32
                       hold              2.89 to 3.29      1.89 to 2.12      1.35 to 1.49
Port 1 samples         setup             -3.31 to -3.02    -2.12 to -1.95    -1.47 to -1.39
                       hold              3.11 to 3.38      2.01 to 2.16      1.42 to 1.51
Host inputs            setup             -0.59 to 0.69     -0.40 to 0.38     -0.29 to 0.18
                       hold              -0.01 to 0.68     0.04 to 0.44      0.07 to 0.32
Host outputs           clock to output   1.38 to 2.67      0.88 to 1.62      0.61 to 1.05
Ring inputs            setup             -0.32 to -0.12    -0.26 to -0.15    -0.21 to -0.16
                       hold              0.20 to 0.40      0.20 to 0.30      0.18 to 0.24
Ring outputs           clock to output   1.81 to 1.86      1.17 to 1.20      0.82 to 0.84
Status                 clock to output   4.77 to 5.18      3.00 to 3.24      2.06 to 2.19
=====================  ================  ================  ================  ================

The sample inputs of both ports need up to 3.38 ns of hold after the core
clock edge at the pin at the slow corner, and up to 1.51 ns at the fast
corner. A chip register clocked at the block's mean register arrival
without the driving cell (4.30 ns slow, 1.89 ns fast, section 5.1)
launches 0.91 ns (slow) and 0.39 ns (fast) after those times, before its
own clock-to-output. The arcs of the scan and test ports are given in
section 7.

6 Resets
========

Each clock has its own active-low reset port (``core_rst_n``,
``host_rst_n``, ``ring_rst_n``). A reset is asserted asynchronously and
must stay low for at least 160 ns (interface datasheet, section 7). The
three resets may be asserted alone or together and released in any order,
and the same section gives the effect of each one alone. Each domain leaves
reset at the second edge of its own clock after its reset port rises, and
takes its first transfer at the third, so a clock must run for its domain
to leave reset. The handshake logic that a domain shares
with another is also cleared by the other domain's reset, through a
two-stage synchronizer of its own clock. It enters that reset at its own
second edge after the other domain has entered reset, and leaves it at its
own second edge after the other domain has left reset. After power-up each
of the three resets must be asserted once, with its clock running, before
the handshakes between the domains are defined.

After the ring reset every port is disabled (``CTRL.ENABLE`` = 0). A port
accepts a sync only once a ring write has set ``CTRL.ENABLE``, which reaches
the core's copy within 12 ring cycles while the port is idle (interface
datasheet, section 5.3).

The base revision's Liberty views of run 23's trim database give the
reset ports the recovery constraints of the following table and no removal
constraint. In functional mode the release passes a two-stage synchronizer
in each domain, so these constraints matter in test mode, where the reset
ports act directly on every register.

==============  =======================  ================  ================  ================
Port            Clocks                   Slow (ns)         Typical (ns)      Fast (ns)
==============  =======================  ================  ================  ================
``core_rst_n``  core, host, ring         up to 2.77        up to 1.64        up to 0.99
``host_rst_n``  core, host               up to 1.42        up to 0.82        up to 0.48
``ring_rst_n``  core, ring               up to 2.19        up to 1.25        up to 0.72
==============  =======================  ================  ================  ================

7 Test
======

7.1 Modes and controls
----------------------

Every flip-flop is on one of ten scan chains, and every clock gate passes
the clock while ``scan_en`` is high. The two timing modes of the block are
set by its test controls as given in the following table.

=====  ===============  ============================  =========================================
Mode   ``test_mode``    ``scan_en``                   Clocks
=====  ===============  ============================  =========================================
func   0                0                             8.51, 10.0 and 40.0 ns
shift  1                1 to shift, 0 to capture      all three at 50 ns (20 MHz)
=====  ===============  ============================  =========================================

In test mode the reset synchronizers are bypassed, so the reset ports must
be held high while the chains shift. The SRAM macros' test ports are tied
inactive inside the block, and no memory test is reached from its pins.

7.2 Chains
----------

Chains do not mix clock domains, so they need no lockup latch, and each
chain shifts on the rising edge of its own clock. The chains are stitched
by location after global placement and ordered by clock leaf after the
clock tree. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The
lengths of run 23's trim database are given in the following table, as
``make scan-shift`` measured them while it shifted a pattern through every
chain of that database's netlist. The floorplan check counted the same
lengths on the database, and they are those of runs 20 and 22.

=====  ==========  ======
Chain  Clock       Length
=====  ==========  ======
0      core_clk    1,495
1      core_clk    1,490
2      core_clk    1,491
3      core_clk    1,496
4      core_clk    1,495
5      core_clk    1,491
6      core_clk    1,492
7      core_clk    1,499
8      host_clk    79
9      ring_clk    641
=====  ==========  ======

The 12,669 flip-flops of run 23's trim database are all on the chains,
and the longest chain takes 1,499 shift cycles, 74.95 us at 20 MHz. The
shift passed on every chain.

7.3 Test port timing
--------------------

The base revision's Liberty views of run 23's trim database carry the
arcs of the following table for the scan and test ports, counted from the
edge at the block's clock pin as in section 5.2.

=====================  ================  ================  ================  ================
Ports and clock        Arc               Slow (ns)         Typical (ns)      Fast (ns)
=====================  ================  ================  ================  ================
Scan in 0 to 7, core   setup             -3.51 to -2.83    -2.24 to -1.85    -1.55 to -1.32
                       hold              2.90 to 3.62      1.90 to 2.29      1.34 to 1.59
Scan in 8, host        setup             0.06 to 0.09      0.00 to 0.02      -0.04 to -0.03
                       hold              0.01 to 0.02      0.05              0.06 to 0.07
Scan in 9, ring        setup             -0.16 to -0.09    -0.19 to -0.13    -0.19 to -0.17
                       hold              0.17 to 0.28      0.18 to 0.25      0.19 to 0.23
Scan out 0 to 7, core  clock to output   4.83 to 5.55      3.13 to 3.53      2.21 to 2.43
Scan out 8, host       clock to output   2.02 to 2.06      1.25 to 1.28      0.84 to 0.86
Scan out 9, ring       clock to output   1.92 to 1.93      1.28              0.91
``scan_en``, core      setup             2.85 to 3.59      1.41 to 1.97      0.71 to 0.98
                       hold              1.63 to 1.97      1.16 to 1.39      0.94 to 1.06
``scan_en``, host      setup             3.73 to 4.35      2.05 to 2.50      1.19 to 1.42
                       hold              -1.19 to -0.94    -0.64 to -0.48    -0.33 to -0.24
``scan_en``, ring      setup             4.00 to 4.69      2.13 to 2.63      1.23 to 1.46
                       hold              -0.95 to -0.67    -0.43 to -0.24    -0.14 to -0.04
``test_mode``, core    setup             0.88 to 1.44      0.37 to 0.69      0.04 to 0.22
``test_mode``, host    setup             2.45 to 3.00      1.46 to 1.78      0.90 to 1.08
``test_mode``, ring    setup             2.28 to 2.81      1.30 to 1.61      0.76 to 0.94
=====================  ================  ================  ================  ================

``test_mode`` has no hold constraint, because it is constant in each mode.
Run 22's closure stage put a hold delay cell (``sg13g2_dlygate4sd3_1``)
between ``scan_in[8]`` and its port buffer, which the trim database keeps,
so that input's setup is about 0.6 ns larger and its hold about 0.6 ns
smaller than in run 20's views.

8 Timing views, fast against slow
=================================

The fast view's clock-to-output is the fast corner's. The following table
compares the base views of run 23's trim database with a fast view written
from the same database in one session with both corners loaded, which
``make check_timing_views_fault HANDOFF_REVISION=base`` writes and the
timing view check rejects (129 misses, run at ccd5182).

================================  ================  ================  =====================
Core clock, least load            Slow view (ns)    Fast view (ns)    Both corners loaded
================================  ================  ================  =====================
clock to output, 16 pins          4.77 to 5.55      2.06 to 2.43      4.88 to 5.57
least insertion                   1.22              0.55              0.55
largest insertion                 4.76              2.06              2.06
================================  ================  ================  =====================

In run 23's views of both revisions the fast view's clock-to-output is
0.42 to 0.46 of the slow view's on the core clock, 0.39 to 0.45 on the
host clock and 0.45 to 0.47 on the ring clock. The view written with both
corners loaded keeps the fast insertion delay but takes the slow
clock-to-output (1.00 to 1.04 of the slow view's on the core clock, 1.00 to
1.17 on the host clock and 1.03 to 1.08 on the ring clock), which would
hide hold misses at the chip. Each view is therefore written in a session
of its own corner (``flow/scripts/handoff_corner.tcl``).

9 Revisions
===========

The two revisions differ only as given in the following table, which
compares the ECO revision's views of run 23's trim database with the
base's. The ECO adds cells and rewires their neighbours on the routed base
database, and leaves the outline, pins, supply straps and clock tree as
built. Every base cell keeps its place, except five spare gates that the
patch took and sized up and four base cells that the ECO's timing round
sized up, which legalization moved by up to 15 um.

=========================  ===================================  ===========================================
Item                       Base revision                        ECO revision
=========================  ===================================  ===========================================
Tie rule of the decoders   highest-numbered of equal least      lowest-numbered of equal least sums
                           sums
Record word 15             spare, reads zero                    bits 7:0 count the ties at state 0 of the
                                                                reported candidate, saturating at 255
Decoder tie cells          ``sg13g2_tiehi``                     ``sg13g2_tielo`` in the same places, named
                                                                after the RTL's instances
Added cells                none                                 1,073 (1.19% of the base's 90,310 cells
                                                                without fillers), with 209 removed, 15
                                                                resized and 18 renamed, 1,315 changed in
                                                                all (1.46%)
Flip-flops                 12,669, on the chains of             the same 12,669, of which 18 spare
                           section 7.2                          flip-flops on core chains 3, 4, 6 and 7
                                                                are the tie flag and count of each decoder
=========================  ===================================  ===========================================

The cell counts are those of the ECO stage's comparison with the base
database, in which the two tie cells count as removed and added, because
they take new names (``u_port0.u_decoder.u_acs.u_tie_rule.u_cell`` and
``u_port1.u_decoder.u_acs.u_tie_rule.u_cell``). The tie cells,
flip-flops and chains are read from the two logical netlists. The tie
count is described in full in the change order's notes (Change Order: Tie
Rule and Tie Count of State 0, section 2).

The ECO revision's LEF is byte for byte the base's. Its Liberty views hold
the same arcs as the base's, and no value at the least load or slew of a
table differs from the base's by more than 110 ps (the setup of
``scan_en`` against the ring clock at the slow corner). On the reset ports
the largest difference is 36 ps (the recovery of ``core_rst_n`` against
the core clock), and on the other ports and the clock pins 19 ps (the
setup of ``p1_sample_i[8]``). The arcs and insertion delays of sections 5
and 6 therefore hold for the ECO revision to within 36 ps, and those of
section 7 to within 110 ps. Its core clock's largest insertion is 4.75 ns
at the slow corner, against the base's 4.76 ns.

The ECO revision's sign-off run, at commit f9441e7, ended with SIGNOFF
PASS, 30 groups passed, drc and ir among them (section 4.2).
