..
   ==========================================================================
   eco_dry_run.rst
   Change order synthesized and counted before RTL freeze
   ==========================================================================

=============
ECO Dry Run
=============

The change order (lowest-numbered predecessor among equal least sums, and a
count of the ties at state 0 in record word 15) was applied as the patch in
``eco/`` to a copy of the reference RTL (commit 73d08d7), and both revisions
were synthesized with the flow's synthesis on two threads. The base netlist
is identical to the one that run 3 placed. The cells of the changed cones
were counted against 2% of the base instances::

   make eco-dry-run NUM_CORES=2
   make eco-dry-run-fault NUM_CORES=2

Synthesis took 240 s for the base and 221 s for the patched RTL (126 s and
110 s of it in the flow's own synthesis, the rest in the pass that counts
each unit). The count itself takes about 25 s.

The first count compared the cones by structure and found 4,483 of 12,665
registers changed, with 53,771 cells in their cones. Most of them were
never touched: ABC maps unchanged logic differently once anything in the
design changes. The previous-sample register of a discriminator, for one,
is fed by ``o21ai(valid, !q, nand(d, valid))`` in one netlist and by
``a21oi(!d, valid, nor(q, valid))`` in the other. The count therefore compares cones by
function, on 16,384 pseudo-random vectors that are the same in both
netlists. It also matches ``u_port0.u_reencoder.symbols[14]`` to
``multiplier[14]``, two equal registers that synthesis merged under a
different name in each run.

A first form of the patch fed the new choice to the path metric
multiplexer, and 160 path metric registers then differed. They did so only
for metrics outside the range that the design keeps (wrapped comparisons
that form no order), but a patch on the netlist would have to follow them.
The tie rule now moves the choice from the highest least sum down to the
lowest equal one. The metric keeps the highest, which selects the same
value, so the path metrics are unchanged for every input and the tie logic
stays off the metric loop. Taking equality from the sums instead of from the
differences cut the patch estimate from 3,330 to 2,495 cells.

The final count reads, in part::

   base instances                         69849  (135931 with the synthesis buffers)
   budget, 2.00%                           1396
   registers changed                         52
   registers new                             18

   cells                                changed cones   patch on base
     flops                                         70              18
     two-input gates                             4520            1191
     inverters                                   1425             123
     muxes                                          0               0
     others                                      2382            1163
     total                                       8397            2495

   changed and new endpoints by group  (flops, cells of the group's cones)
     u_port1.u_decoder.u_survivors.choice_held                       16    3386
     u_port0.u_decoder.u_survivors.choice_held                       16    3364
     u_port0.u_decoder.tie_seen                                       1     924
     u_port1.u_decoder.tie_seen                                       1     902
     u_sequencer.g_port.u_context.rec_din                            16     618
     u_port1.u_decoder.u_survivors.closing_choice_held                2     414
     u_port0.u_decoder.u_survivors.closing_choice_held                2     421
     u_port1.u_decoder.ties                                           8      50
     u_port0.u_decoder.ties                                           8      46

   ECO CONE COUNT FAIL: 8397 cells in changed cones, over 2.00% of 69849 instances (1396)

The changed registers are exactly the expected ones: the held choices of
the eight states and of the closing comparison in both decoders, bits 7:0
of the record write data of both ports, and 18 new flip-flops (the tie flag
and count of each decoder). The set is the same at 1,024, 4,096, 16,384 and
65,536 vectors.

The following table compares the two netlists.

==============================  ==========  ==========
Figure                          Base        Patched
==============================  ==========  ==========
cells without buffers           69,849      71,082
flip-flops                      12,639      12,657
decoder, each (unit pass)       11,935      13,040
sequencer (unit pass)           6,287       6,379
synthesis time                  240 s       221 s
==============================  ==========  ==========

The ECO is over its budget by both measures: 8,397 cells in the changed
cones (12.0%) and about 2,495 cells for a patch on the base netlist (3.6%),
against 1,396. The resynthesized design grows by 1,233 cells (1.8%), but a
patch cannot reshape the base logic as a new synthesis does.

Equality detectors are the bulk, but those of the tie rule at all eighteen
comparisons, not those of the count. Of the patch, the tie rule takes 1,087
and 1,101 gates in the two decoders, the tie flags and counts 39 and 55
gates and 18 flip-flops, and the record field 198 gates (a hand patch of
that field needs about 25, the estimate follows the rebuilt multiplexer).
The base netlist keeps only the sign of each of the 54 differences of a
decoder: the base selection leaves ``equal`` unused, and synthesis removes
it with every difference bit below the sign. Equality is therefore not
cheap to derive on the base netlist, and each compared pair needs about 20
new gates with its share of the new selection.

A change of the base would make the ECO cheap. The change-order rule is the
base selection function applied to "not above" (a <= b) instead of "less"
(a < b), and both are the sign of a + ~b + c, with a carry-in c of 1 for
the base rule and 0 for the change order. If every comparison takes c from
one live net per decoder, such as a tie-rule bit of the configuration copy
reset to the base rule, the tie rule costs the ECO no cell. Only the ties at
state 0 then need equality, at state 0 and at the closing comparison. From
the figures above that is about 290 gates and 9 flip-flops a decoder, and
with the record field some 800 cells or 1.1%. The base pays one carry input
on each of the 108 comparators, one register bit that the interface
datasheet would have to list, and some of the 0.22 ns of slack on the
metric loop.
With a constant carry-in, synthesis folds it into the low bits of every
comparator, and the ECO would have to edit each of them by hand. The base
was changed this way, and the last section gives its count.

Whatever the base structure, the changed cone of a held choice contains the
adders and comparators of its state, about 3,400 cells a decoder, so a
count of whole cones exceeds 2% for any change of the tie rule. The patch
estimate is the figure that tracks the cells an ECO adds. The spare clusters
now planned beside each array (10 flip-flops, 52 gates) hold the flag and
count flip-flops but not the gates of either form.

The patched decoder was run on the decoder unit bench against copies of its
case generator and of the reference model with the tie rule reversed: 800
cases over four seeds passed, and the count matched the model on all 454
candidates with outcome crc or pass (109 of them nonzero, at most 188). The
base decoder failed the 200 cases of the first seed with 259 errors. The case generator at
this commit stops on ``length_ambiguous``, which the model no longer has,
and the copies dropped that test. ``make eco-dry-run-fault`` rejected equal
netlists, a truncated netlist and a budget of zero, each for its reason, and
found the one register changed by an edit of the base netlist.

Not run or not checked: the full bench, the model and the trace comparison
on the patched RTL (the model counts ties over all tried candidates, the
record wants the reported one for crc and pass); timing of the patched
netlist; the ECO script, its equivalence proof and the instances that its
placement would move; traceback depths with early block ends. The function
comparison is a simulation, so an unchanged cone is equal on every vector
but not proven equal.

Tie Rule from a Tie Cell
========================

Every comparison of a decoder, at the eight states and at the closing
comparison, now takes the sign of a + ~b + c with the carry c from one
``sg13g2_tiehi`` in the wrapper ``tie_rule``. The base stays bit-exact: a
sequential equivalence check of the old and new ``acs_array`` in Yosys
(``equiv_simple -seq 2``, ``equiv_induct``) proved all 1,231 compared
signals, and the trace comparison gave the same traces on all nine cases.
The patch exchanges the cell for ``sg13g2_tielo``, and adds the tie flags,
the count and record word 15 as before. A tie is found as a higher-numbered
sum equal to the chosen one, on the metric multiplexer's output at state 0.

Synthesis keeps the cell and the carry logic. The carry net of each decoder
drives one buffer and through it 43 gates (nor2, nand2, o21ai, a21oi). The
following table compares the flow's synthesis before and after the change.

==============================  ==========  ==========
Figure                          Before      After
==============================  ==========  ==========
cells without buffers           69,869      69,241
decoder 0 (unit pass)           11,935      11,937
decoder 1 (unit pass)           11,928      11,917
metric loop, port 0             5.84 ns     5.50 ns
metric loop, port 1             5.92 ns     5.78 ns
==============================  ==========  ==========

The loop delays are from OpenSTA on the synthesized netlists at the slow
corner, with ideal clocks and no wires, and serve only to compare the two.
The carry arrives at time zero and enters the low end of each comparator,
and no loop path got longer. The whole design differs by 628 cells because
ABC maps unchanged logic differently, and the units other than the decoders
are identical in the unit pass.

The dry run was repeated on two threads against the new base::

   make -f Makefile -f eco/eco.mk eco-dry-run NUM_CORES=2

Against the base netlist as built, the count reports 193 changed registers,
8,474 cells in changed cones and 3,400 for a patch on the base. It compares
functions, so every gate behind the carry counts as new once the tie cell
reads 0, although the ECO changes none of them. The path metrics also
differ, but only for metrics outside the range that the design keeps, since
they now follow the lowest of equal sums. The ECO's first step is the
exchange of the two tie cells, so the count was taken again against the
base netlist with those cells exchanged (two lines of the netlist edited)::

   base instances                         69228  (135053 with the synthesis buffers)
   budget, 2.00%                           1384
   registers changed                         16
   registers new                             18

   cells                                changed cones   patch on base
     flops                                         34              18
     two-input gates                             1234             265
     inverters                                    508              29
     muxes                                          0               0
     others                                       910             326
     total                                       2686             638

   changed and new endpoints by group  (flops, cells of the group's cones)
     u_port1.u_decoder.tie_seen                                       1     988
     u_port0.u_decoder.tie_seen                                       1     980
     u_sequencer.g_port.u_context.rec_din                            16     637
     u_port0.u_decoder.ties                                           8      48
     u_port1.u_decoder.ties                                           8      47

   ECO CONE COUNT FAIL: 2686 cells in changed cones, over 2.00% of 69228 instances (1384)

With the cells exchanged, no held choice and no path metric differs from
the patched netlist, so the tie rule needs nothing beyond the exchange. The
patch on the base is 638 cells (0.92% of 69,228), with the two exchanged
tie cells 640, within the budget of 1,384. The changed cones still hold
2,686 cells (3.9%), because the cone of each tie flag contains the adders of
state 0, so the cone count exceeds 2% for any tie count at state 0.

The floorplan step gives every load of a tie net its own tie cell, so on
the routed database the exchange covers one tie cell for each of the 43
gates of a decoder, about 86 cells replaced in place and none added.

The patched decoder was run on the decoder unit bench against copies of the
case generator and of the reference model with the tie rule reversed, with
the count taken from the generator: 800 cases over four seeds passed, and
the count matched on all 454 candidates with outcome crc or pass (109 of
them nonzero, at most 188). The patched RTL with the base tie cell failed
the 200 cases of the first seed with 259 errors, and its count missed all
21 nonzero counts.

Not run or not checked: ``make eco-dry-run-fault`` against the new base,
the full bench and the trace comparison on the patched RTL, timing of the
placed design with the carry logic, and the ECO script itself.
