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
database that sign-off reads, which is run 27's trim database. The trim
stage follows the closure stage, and on run 27's closure database it added
42 buffers and five antenna diodes and moved no cell. The figures come from
the base revision's views of that database, from its sign-off run at commit
c0a5e22, which ended with SIGNOFF PASS, and from the project's checks on
it. Section 8 gives run 23's fault comparison, and says so, as does
every other figure that is not run 27's. Section 9 compares the views of
run 27's ECO revision, signed off at commit 5ac30e7, with the base's.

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
Run 27's trim database carries no signal wire on Metal1, which holds only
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
from its edge. The pins of run 27's trim database lie as in the following
table, which is read from the base revision's hand-off LEF and gives the
centre of the first and of the last pin of each group along its edge. They
are unchanged from run 23's. The north and east edges carry no pin.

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
hand-off LEF of run 27's trim database and is unchanged from run 23's.
Straps east of the notch's vertical edge end below the notch.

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
strap of the other net in run 27's LEF. The drop of section 4.2 is computed
for them.

4.2 Drop budget
---------------

The static drop is limited to 3% on each rail, 36 mV at 1.2 V (block
specification, section 11). The limit is shared between the block and the
chip, because their drops add. The sign-off run of run 27's trim database
computed the block's own drop with the supply ideal at each feed point, at
the typical corner and the workload's power of 118.7 mW (about 99 mA), as
given in the following table. The chip's grid from its pads to the feed
points may take the rest.

=====  =====================  ================  ===================================
Net    Block's drop           Share of 3%       Left for the chip
=====  =====================  ================  ===================================
VDD    1.41 mV (0.12%)        3.9%              34.6 mV (2.88%)
VSS    1.09 mV (0.09%)        3.0%              34.9 mV (2.91%)
=====  =====================  ================  ===================================

These figures come from the ir and power groups of that sign-off run, both
of which passed.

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

The base revision's Liberty views of run 27's trim database carry each
clock's insertion delay from its pin to the registers and macros as the
least and largest clock tree path. They are given for the rising edge in
the following table, with the mean register arrival that run 27's sign-off
run measured on the same database in the functional mode.

========  =======  ==========  ====================  ============
Clock     Corner   Least (ns)  Mean, sign-off (ns)   Largest (ns)
========  =======  ==========  ====================  ============
core_clk  slow     1.28        4.32                  4.69
core_clk  typical  0.81        2.75                  2.98
core_clk  fast     0.57        1.89                  2.06
host_clk  slow     0.87        1.13                  1.19
host_clk  typical  0.56        0.73                  0.77
host_clk  fast     0.39        0.50                  0.54
ring_clk  slow     1.19        1.57                  1.58
ring_clk  typical  0.77        1.00                  1.03
ring_clk  fast     0.55        0.68                  0.74
========  =======  ==========  ====================  ============

Sign-off's mean includes the delay of the driving cell that the SDC sets at
each clock port (``sg13g2_buf_4``), which the views leave out. Without it,
separate sessions on run 23's trim database measured a mean of 4.30, 1.03
and 1.26 ns for the core, host and ring clock at the slow corner, and 1.89,
0.47 and 0.59 ns at the fast corner. These means have not been measured on
run 27's database. The core clock's least path ends at an SRAM macro,
since the project's clock report on run 27's trim stage extraction puts
the earliest core macro at 1.37 ns and the earliest core register at
4.14 ns at the slow corner.

At run 27's sign-off the core clock's registers spread from 4.14 to 4.79 ns
at the slow corner (0.64 ns), and sign-off's clocks group passed. The
project's clock report, which holds the core registers within 0.30 ns and
each gate group within 0.10 ns of the free registers, reads the same
0.643 ns on the trim stage's extraction, with seven gate groups 0.105 to
0.143 ns from the free registers, so both targets stand open in the pending
list. The chip's clock tree should take each clock pin as a sink with the
Liberty's insertion delay, so that the chip's registers on a port path are
clocked together with the block's.

5.2 Port timing
---------------

Sign-off checks the block against the port budgets of the following table,
which the SDC views of run 27's trim database hold. Each budget counts from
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

The base revision's Liberty views of run 27's trim database carry the arcs
of the following table, which count from the clock edge at the block's
clock pin. They hold no derate and no clock uncertainty, which the chip
applies itself. Setup and hold are the constraints on an input. A negative
setup allows the input to change after the edge at the pin, because the
block's registers are clocked one insertion delay later. Clock to output is
given at the least load of each table (1 fF), and the tables run to
0.3 pF. Each cell gives the least and the largest value over the group's
pins, rising and falling.

=====================  ================  ================  ================  ================
Ports                  Arc               Slow (ns)         Typical (ns)      Fast (ns)
=====================  ================  ================  ================  ================
Port 0 samples         setup             -3.25 to -2.90    -2.10 to -1.90    -1.47 to -1.36
                       hold              2.99 to 3.33      1.95 to 2.14      1.39 to 1.50
Port 1 samples         setup             -3.34 to -2.80    -2.13 to -1.84    -1.48 to -1.32
                       hold              2.88 to 3.41      1.89 to 2.18      1.35 to 1.51
Host inputs            setup             -0.36 to 0.88     -0.25 to 0.47     -0.19 to 0.26
                       hold              -0.23 to 0.49     -0.11 to 0.31     -0.02 to 0.23
Host outputs           clock to output   1.32 to 2.44      0.84 to 1.49      0.58 to 0.97
Ring inputs            setup             -0.57 to -0.26    -0.41 to -0.23    -0.31 to -0.21
                       hold              0.36 to 0.64      0.28 to 0.45      0.24 to 0.35
Ring outputs           clock to output   1.80 to 2.25      1.17 to 1.42      0.82 to 0.97
Status                 clock to output   4.69 to 5.11      2.95 to 3.19      2.02 to 2.16
=====================  ================  ================  ================  ================

The sample inputs of both ports need up to 3.41 ns of hold after the core
clock edge at the pin at the slow corner, and up to 1.51 ns at the fast
corner. On run 23's trim database, whose sample inputs needed up to
3.38 ns and 1.51 ns, a chip register clocked at the block's mean register
arrival without the driving cell (4.30 ns slow, 1.89 ns fast, section 5.1)
launched 0.91 ns (slow) and 0.39 ns (fast) after those times, before its
own clock-to-output. That margin has not been measured on run 27's
database. The arcs of the scan and test ports are given in section 7.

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

The base revision's Liberty views of run 27's trim database give the
reset ports the recovery constraints of the following table and no removal
constraint. In functional mode the release passes a two-stage synchronizer
in each domain, so these constraints matter in test mode, where the reset
ports act directly on every register.

==============  =======================  ================  ================  ================
Port            Clocks                   Slow (ns)         Typical (ns)      Fast (ns)
==============  =======================  ================  ================  ================
``core_rst_n``  core, host, ring         up to 2.24        up to 1.35        up to 0.85
``host_rst_n``  core, host               up to 0.75        up to 0.41        up to 0.22
``ring_rst_n``  core, ring               up to 0.45        up to 0.24        up to 0.11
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
lengths of run 27's trim database are given in the following table, as
``make scan-shift`` measured them while it shifted a pattern through every
chain of that database's netlist. The floorplan check counted the same
lengths on the database.

=====  ==========  ======
Chain  Clock       Length
=====  ==========  ======
0      core_clk    1,548
1      core_clk    1,545
2      core_clk    1,544
3      core_clk    1,544
4      core_clk    1,555
5      core_clk    1,544
6      core_clk    1,554
7      core_clk    1,545
8      host_clk    79
9      ring_clk    641
=====  ==========  ======

The 13,099 flip-flops of run 27's trim database are all on the chains,
and the longest chain takes 1,555 shift cycles, 77.75 us at 20 MHz. The
shift passed on every chain.

7.3 Test port timing
--------------------

The base revision's Liberty views of run 27's trim database carry the
arcs of the following table for the scan and test ports, counted from the
edge at the block's clock pin as in section 5.2.

=====================  ================  ================  ================  ================
Ports and clock        Arc               Slow (ns)         Typical (ns)      Fast (ns)
=====================  ================  ================  ================  ================
Scan in 0 to 7, core   setup             -3.35 to -2.87    -2.14 to -1.87    -1.49 to -1.32
                       hold              2.95 to 3.47      1.92 to 2.20      1.35 to 1.53
Scan in 8, host        setup             -0.29             -0.22 to -0.21    -0.18
                       hold              0.36 to 0.40      0.26 to 0.28      0.21 to 0.22
Scan in 9, ring        setup             -0.61 to -0.60    -0.43             -0.34
                       hold              0.68 to 0.72      0.48 to 0.50      0.36 to 0.38
Scan out 0 to 7, core  clock to output   4.69 to 6.06      3.00 to 3.76      2.09 to 2.50
Scan out 8, host       clock to output   1.83 to 1.88      1.13 to 1.17      0.76 to 0.78
Scan out 9, ring       clock to output   1.89 to 1.90      1.24              0.87
``scan_en``, core      setup             3.05 to 3.79      1.52 to 2.07      0.78 to 1.04
                       hold              1.29 to 1.64      0.97 to 1.21      0.82 to 0.95
``scan_en``, host      setup             3.71 to 4.32      2.04 to 2.47      1.19 to 1.41
                       hold              -1.78 to -1.44    -0.96 to -0.73    -0.50 to -0.38
``scan_en``, ring      setup             3.93 to 4.66      2.12 to 2.63      1.23 to 1.46
                       hold              -1.68 to -1.28    -0.83 to -0.56    -0.36 to -0.21
``test_mode``, core    setup             1.67 to 1.71      0.91 to 0.95      0.46 to 0.47
``test_mode``, host    setup             2.69 to 2.74      1.64 to 1.67      1.05 to 1.06
``test_mode``, ring    setup             2.31 to 2.36      1.39 to 1.42      0.88 to 0.89
=====================  ================  ================  ================  ================

``test_mode`` has no hold constraint, because it is constant in each mode.

8 Timing views, fast against slow
=================================

The fast view's clock-to-output is the fast corner's. The following table
compares the base views of run 23's trim database with a fast view written
from the same database in one session with both corners loaded, which
``make check_timing_views_fault HANDOFF_REVISION=base`` writes and the
timing view check rejects (129 misses, run at ccd5182). The section keeps
run 23's figures, because the fault belongs to the tool and not to one
database, and it was not written again from run 27's.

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
of its own corner (``flow/scripts/handoff_corner.tcl``). Run 27's base
views, written that way, passed the timing view check with the fast view's
clock-to-output 0.41 to 0.45 of the slow view's on the core clock, 0.39 to
0.45 on the host clock and 0.43 to 0.46 on the ring clock.

9 Revisions
===========

The two revisions differ only as given in the following table, which
compares the views of run 27's ECO revision (``make eco-trim`` on run
27's trim database) with those of run 27's base. The ECO adds cells and
rewires their neighbours on the routed base database, and leaves the
outline, pins, supply straps and clock tree as built. In run 27 no base
cell moved without a change of type.

=========================  ===================================  ===========================================
Item                       Base revision                        ECO revision
=========================  ===================================  ===========================================
Tie rule of the decoders   highest-numbered of equal least      lowest-numbered of equal least sums
                           sums
Record word 15             spare, reads zero                    bits 7:0 count the ties at state 0 of the
                                                                reported candidate, saturating at 255
Decoder tie cells          ``sg13g2_tiehi``                     ``sg13g2_tielo`` in the same places, named
                                                                after the RTL's instances
Added cells                none                                 1,061 (1.11% of the base's 95,614 cells
                                                                without fillers), with 198 removed, 33
                                                                resized and 18 renamed, 1,310 changed in
                                                                all (1.37%)
Flip-flops                 13,099, on ten chains                the same 13,099, of which the 18 spare
                                                                flip-flops beside the two decoders, nine
                                                                each, are the tie flag and count of each
                                                                decoder
=========================  ===================================  ===========================================

The cell counts are those of the ECO trim stage's comparison with its
base database (``7_3_count.rpt``), in which the two tie cells count as
removed and added, because they take new names
(``u_port0.u_decoder.u_acs.u_tie_rule.u_cell`` and
``u_port1.u_decoder.u_acs.u_tie_rule.u_cell``). The tie cells and
flip-flops are read from run 27's two logical netlists. The tie count is
described in full in the change order's notes (Change Order: Tie Rule and
Tie Count of State 0, section 2).

Run 27's ECO revision's LEF is byte for byte the base's. Its Liberty
views hold the same 501 arcs as the base's at each corner. At the least
load or slew of each table, the largest differences from the base at
each corner are those of the following table (ECO less base; the arc
named is the slow corner's).

=======================  =======================================  ==========  ==========  ==========
Ports                    Arc                                      Slow (ps)   Typ (ps)    Fast (ps)
=======================  =======================================  ==========  ==========  ==========
reset ports              recovery of ``core_rst_n``, ring clock   +123        +94         +76
test ports               setup of ``test_mode``, ring clock       +122        +94         +76
other ports              hold of ``p1_sample_i[10]``, core clock  +11         +7          -4
clock pins               largest insertion of the core clock      +6          +4          +3
=======================  =======================================  ==========  ==========  ==========

The core clock's largest insertion is 4.70 ns at the slow corner, against
the base's 4.69 ns.

Run 27's ECO revision is signed off: its whole sign-off run gave SIGNOFF
PASS with 30 groups passed, drc and ir among them (release 1.1).
