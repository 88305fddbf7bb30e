..
   ==========================================================================
   README.rst
   Change order of the tie rule and tie count
   ==========================================================================

===============================================
Change Order: Tie Rule and Tie Count of State 0
===============================================

1 Change
========

The ECO revision differs from the base in two ways. When two or more of the
four sums of a state are equal and least, the add-compare-select takes the
lowest-numbered predecessor among them, where the base takes the highest
(Block Specification, section 6.3). Each port also counts the ties at
state 0 of its reported candidate and writes the count into word 15 of the
measurement record, the word that the base leaves at zero (section 9).

The change is kept as a patch on the base RTL (``change_order.patch``),
which make applies to a copy of ``rtl/``. The base RTL stays as it is, so
that the base database can be rebuilt, and the ECO itself is a script on the
routed base database.

Every comparison of a decoder takes the sign of a + ~b + c, with the carry c
from the tie cell in ``tie_rule.sv`` (Block Specification, section 6.3). The
tie rule of the ECO is the exchange of that ``sg13g2_tiehi`` for
``sg13g2_tielo``, which makes the same selection take the lowest-numbered of
equal least sums. Only the tie count needs new gates.

2 Tie count
===========

A tie at state 0 is a trellis pair at whose update two or more of the four
sums of state 0 are equal and least, which is exactly where the two tie
rules choose differently. The count covers the pairs that section 6.3
decodes for the reported candidate (the one that passed, or else the last
one tried): the 19 pairs of FEC block 1 and the 4 L + 22 pairs of FEC block
2. The last pair of each block carries the erasure as its second bit, so its
state 0 is compared on the first bit's costs alone, as the flush path is.
Each pair counts once. At larger traceback depths, block 2 of a short
packet ends before its length byte is released (L = 0 from a depth of 28,
L = 1 from 36 and L = 2 from 44), and the decoder then reads on past the
block's end until the length is known (section 6.3). Those further pairs do
not count. At the depth of 24 no block ends early.

The count restarts with each candidate and saturates at 255. It is written
for the outcomes crc and pass, which decode both blocks to their last pair,
and reads zero for the other outcomes and for a packet without candidates,
as the received CRC does. The count of a short or truncated candidate would
depend on when its burst closed.

The record word is given in the following table.

====  ========  ===============================================================
Word  Bits      Content
====  ========  ===============================================================
15    7:0       ties at state 0 of the reported candidate, outcomes crc and
                pass only, saturating at 255
15    31:8      zero
====  ========  ===============================================================

3 RTL changes
=============

The patch touches the files in the following table. The port lists grow
by the new signals only: the tie flags, ``last_step`` and the count's bus.

======================  ==================================================================
File                    Change
======================  ==================================================================
``tie_rule.sv``         ``sg13g2_tielo`` in place of ``sg13g2_tiehi``.
``acs_array.sv``        State 0 and the closing comparison flag a tie when a
                        higher-numbered sum equals the chosen one. At state 0 the chosen
                        sum is the metric multiplexer's output.
``decoder_control.sv``  ``last_step`` marks the update of the last pair of block 1, and of
                        block 2 where its length is known by then.
``decoder.sv``          A registered tie flag and the saturating 8-bit count, cleared by
                        ``start``, on the decoder's gated clock; output ``ties``. Where
                        block 2 can end early, the count up to each such end, with the
                        closing tie of its last pair, is kept when that end's flush path
                        is kept, and the length selects it when the path is restored.
                        At the depth of 24 this logic is absent.
``analyzer_port.sv``    Output ``dec_ties`` of the port's decoder.
``coded_analyzer.sv``   ``dec_ties`` of both ports to the sequencer.
``sequencer.sv``        ``dec_ties`` of each port to its context.
``port_context.sv``     Record word 15.
======================  ==================================================================

The top-level bench runs the patched RTL at the depth of 24 only, because it
does not override the top's parameters. The decoder's unit bench runs the
patched decoder at any allowed depth and compares its tie count with the
model's for the outcomes crc and pass, including clean S=8 and S=2 packets
of L = 0, 1 and 2. At the depth of 48 it runs after ``make eco-rtl`` as
``tb/unit/run_decoder_tb.sh 48 60 1 eco``.

4 Dry run
=========

``make eco-dry-run`` copies ``rtl/`` to ``build/eco/rtl``, applies the
patch, and synthesizes the base and the patched RTL alike with the flow's
synthesis, in ``build/eco/base_flow`` and ``build/eco/flow``. The thread
count is given as usual (``NUM_CORES=2``). ``cone_count.py`` then compares
the two netlists and fails when the cells of the changed cones exceed 2% of
the base instances. ``make eco-dry-run-fault`` shows that the count rejects
equal netlists, a netlist that it cannot read and a count over its budget,
and that it finds the one register changed by an edit of the base netlist.

A cone is the combinational fan-in of a register, a macro input or an
output, up to registers, macros and ports. Registers keep their names
between the netlists. Gate and net names do not, and two syntheses also map
unchanged logic differently, so cones are compared by function: every cone
input takes the same pseudo-random bits in both netlists, over 16,384
vectors each drawn with its own bias, and a cone changes when any of its
values differs or its register is new. A register that synthesis merged
with an equal one under another name is matched to it. The base instance
count leaves out the synthesis buffers, which the floorplan step removes.

Besides the cells of the changed cones (the budget check), the count gives
the cells of a patch on the base netlist: the gates between the changed
registers and the nearest nets whose function the base netlist already has,
with the new flip-flops. Both are given by cell class, for the spare cell
clusters.

Because the count compares functions, every gate behind the carry counts as
changed once the tie cell reads 0, although the ECO keeps all of them. The
count is therefore also taken against the base netlist with its two tie
cells exchanged, which is the first step of the ECO. Against that netlist
the patch on the base is 638 cells, 640 with the exchanged tie cells, within
the 2% budget of 1,384 instances. The changed cones hold 2,686 cells
(3.9%), because the cone of each tie flag contains the adders of state 0.
The routed database has one tie cell for each of the 43 carry loads of a
decoder, all of which the ECO exchanges in place. The run record of the ECO
dry run gives the figures.

5 ECO Stage
===========

``make eco`` builds the ECO revision from the routed base database, the
Makefile's ``SIGNED_RESULTS/6_final.odb``, or from another routed database
named by ``ECO_START`` (its SDC beside it, and its RTL in ``ECO_BASE_RTL``).
The patched RTL is synthesized in ``build/eco/flow`` as in the dry run, and
the stage writes the ECO revision's database, DEF, GDS, netlist, SDC and
parasitics to ``build/eco/flow/results/ihp-sg13g2/coded_analyzer/eco``. Its
stamp key covers the patched synthesis's key, the base database, the
stage's scripts and ``ECO_CORES``, the thread count of its routing (10 by
default).

The stage takes the following steps, each with its log or report in the
``eco`` variant's folders.

====================  =========================================================
Step                  Action
====================  =========================================================
``7_0_patch``         ``cone_patch.py`` reads the netlist of the base database
                      and the patched netlist and writes the patch
                      (``7_0_patch.tcl``).
``7_0_extract``       ``eco_report.tcl`` extracts the base database, whose
                      slow-corner parasitics the change reads its setup on.
``7_0_change``        ``eco_change.tcl`` applies the patch and routes the
                      changed nets globally.
``7_0_check``         ``cone_patch.py --check`` compares the patched database's
                      netlist with the patched netlist and stops the stage on
                      any difference.
``7_1_route``         ``eco_finish.tcl`` routes the changed nets in detail,
                      repairs antennas and places filler.
``7_2_extract``       Extraction at both corners and the timing figures.
``7_2_repair``        ``eco_timing_round.tcl`` repairs on that extraction: a
                      buffer at each pin over its limit, slew and capacitance
                      with 10% margins, setup by sizing within the footprint
                      and pin swaps (no rebuffering, no buffer removed), hold;
                      clock nets and their drivers held. It writes the count
                      of the nets whose connections it changed.
``7_2_route``,        Only when that count is not zero: ``eco_finish.tcl``
``7_3_extract``       routes those nets, and a second extraction follows.
``7_3_count``         ``eco_compare.py`` counts the added, removed, resized and
                      moved cells against 2% of the base cells.
``6_report``, GDS     The flow's final report and GDS of the ``eco`` variant.
====================  =========================================================

The patch is found by function, as the dry run's count is. The tie rule is
the base netlist with its tie-rule cells exchanged, which are the tie-high
cells that drive gates (every other constant of the layout drives
flip-flops, macros or spare cells). Each exchanged cell takes the
instance name of the patched netlist's tie-rule cell in the same unit
(the unit of the first flip-flops that it reaches), which is the RTL's
name: the sign-off proof against the patched RTL pairs the RTL's kit
cell by that name, and with the layout's name it paired no register that
the tie rule reaches (``runs/eco_stage.rst``, section 15). From each register pin whose function
differs, and from each new register, the patch takes the gates of the
patched netlist back to the nearest nets whose function the base layout
already has, or has inverted, which then gain a load. A new register takes
a spare flip-flop whose clock leaf hangs on the register's own clock gate.
The spare is a sink of the tree and a link of a scan chain from the start,
so the clock tree and the chains stay as built.

A gate output that the vectors rarely set or rarely clear (fewer than one
vector in 64), such as the equality of two sums, is built from its gate
and never matched by signature, because two such functions can agree on
every vector and still differ. Constants are taken only from tie cells.

A buffered signal has several equal nets in the layout, and the patch lists
them all. Each new load takes the one whose nearest pin is closest to it
and whose fanout stays within 8 with the new load. For the reset of a
spare flip-flop that is the nearby leaf of the reset tree. Each patch gate
is placed at the mean of its connections, where a net of the base counts
with its pin nearest to the gate, and then takes its equal nets and any
spare gate of its type within 150 um. A gate that drives the data pin of
a register is placed beside the flop instead and takes no spare, so that
its output wire is short, and the gates that drive it take no spare
either. A net of the base with less than 1 ns of setup
slack (extracted base parasitics, before the change), or with a new load
more than 100 um from its own pins, passes its new loads to a tap buffer
at its own pin nearest to them, so that its paths see one small load. A
net of the base that the patch still loads past a fanout of 8 passes the
new loads to a buffer. Gates left without a load
are removed, back through their inputs. Every net that a patch cell, a
used spare or a new register drives is then split by buffers beside its
loads until no net is over a fanout of 8, and the session stops if one is
left after the repair.

``repair_design`` then repairs slew, capacitance and fanout on the nets
whose pins the patch changed, clock nets excepted. It may resize the new
gates and the spare gates that the patch took and buffer those nets. Every
other cell and net is marked dont-touch during the repair and released
after it. A patch cell whose output net then spans more than 100 um
takes the next drive strength of its function where the kit has one (tap
buffers excepted).

Every cell that the patch does not touch is locked while the new cells are
legalized, and only the nets whose pins changed are routed again, with the
closure stage's procedures (``flow/scripts/eco_route.tcl``). The route
takes the route stage's settings, 20 iterations at most and two antenna
rounds.

Each used spare flop then takes the name of its register in the patched
netlist, so that the equivalence proof, which pairs registers by name,
finds it. The count takes such a cell once, as renamed, and the frozen
exceptions list it under both names.

The functional check before routing drives both netlists with vectors of
its own, so that a net chosen by a chance match of the patch's vectors
would show. Scan pins are left out there, since the scan shift simulation
covers them (``make eco-scan-shift``). ``make eco-count-faults`` moves 2.5%
of the cells of the base database one site and shows that the count
rejects it. ``make eco-frozen`` copies the list of removed cells, which
depends on the base database, to the sign-off configuration's exceptions.

6 ECO Trim Stage
================

``make eco-trim`` runs the ECO stage and then a trim stage on its routed
revision (``eco/eco_trim.mk``), whose database sign-off reads. The ECO
stage's timing round repairs on an estimate of the nets that it changes.
On run 26's revision that estimate read +0.161 ns, and the routed result
read -0.520 ns on the stage's own extraction. The patch's spare gates are
of a single size, and on the three failing paths each drove 50 to 110 fF
of wire, taking 1.0 to 1.8 ns. The round's hold repair also moved 53 base
cells of unchanged type by up to 16 um, because it legalizes each buffer
that it inserts over the whole design.

The trim stage reads the ECO revision's extraction and first puts those
base cells back in their places (``flow/scripts/eco_restore.py`` lists
them from the base database and the cells that now cover their places,
which are legalized again around the locked rest). It then places a
buffer beside each pin over its limit and beside each slow driver of a
long net on the setup paths within 0.15 ns (``flow/scripts/trim_paths.tcl``,
as the base's trim stage), repairs hold with every other cell locked, and
routes the changed nets alone. The count against the base must find no
cell moved without a change of type, and writes the frozen exceptions
that ``make eco-trim-frozen`` copies to the sign-off configuration.
