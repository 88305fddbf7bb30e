..
   ==========================================================================
   26_acquisition_run.rst
   Run 26: the base layout of the acquisition mend
   ==========================================================================

=================================================
Run 26: Base Layout of the Acquisition Mend
=================================================

Run 26 is ``make trim`` in a clone of the project
(``/var/cache/coded_analyzer/run26``, its ``build`` a link to an empty
folder beside it) with the RTL of commit d10ea8a: the five mends of run 25
with the candidate window at the peak of M, the retime of the symbol phase
and the reset value 540 of ``SYNC_THRESHOLD`` in place of 590. The flow's
files are run 25's with two changes that its sign-off asked for. The tree
stage ends with ``flow/scripts/clock_fanout.tcl``, which splits any clock
net over the fanout limit of 8, and the crossings entry of the release slot
names the resend window.

1 Stage Times
=============

The run's ``build/flow/stage_times.txt``, beside run 25's:

==============  ==============  ==============  ==============
Stage           Key             Run 26 (s)      Run 25 (s)
==============  ==============  ==============  ==============
synthesis       fa1554d5b97a    216             168
floorplan       6c86335a3f1f    96              84
placement       8887e9634706    780             725
tree            d3671abef571    816             561
global route    f29cc2f8763d    916             798
detailed route  772b89e7b917    2,002           1,120
final           a2e7c7d7ce1c    237             207
closure         bd59b34cea6d    2,393           2,080
trim            4da1f4a3369c    971             990
==============  ==============  ==============  ==============

The stages ran beside model runs of two to eight threads. Synthesis to the
closure database took 7,456 s (2 h 4 min). The trim stage's first attempt
stopped at once, because its path report within 0.15 ns was empty: the
closure database's worst setup slack was +0.169 ns. The stage now accepts
an empty report when the worst setup slack, read apart from the report,
lies beyond its margin (``flow/scripts/trim_paths.tcl``), and its second
attempt is the one in the table. The tree stage's fanout step found no
clock net over the limit.

2 Figures of the Stages
=======================

Global routing ended without overflow on 7.67 m of wire, with Metal2 and
Metal3 at 36% of their resources. The detailed route left no violation.
The closure stage's first extraction of the routed database read setup
-0.076 ns, fast hold -0.063 ns, 7 slew and 2 capacitance misses. The
closure database read the following on the trim stage's extraction, and
the trim stage changed no cell, net or wire of it (``7_0_trim_changes.rpt``).

==============================  ==============
Figure                          Trim database
==============================  ==============
slow setup, worst               +0.169 ns
slow hold, worst                +0.137 ns
fast setup, worst               +3.675 ns
fast hold, worst                +0.051 ns
slew and capacitance misses     0 and 0
==============================  ==============

3 Base Sign-off
===============

The whole sign-off run on the trim database (``signoff run
signoff/coded_analyzer.toml -j 5 --record`` in the clone at d10ea8a, from
14:58 to 16:07, beside the ECO stage on ten threads) gave SIGNOFF PASS
with 29 groups passed (``runs/26_signoff.txt``). The following table gives
its figures.

==============================  ======================================================
Figure                          Sign-off
==============================  ======================================================
setup, functional mode          +0.169 ns (slow), +3.64 ns (fast), +3.28 ns (typical)
hold, functional mode           +0.058 ns (fast), +0.094 ns (typical), +0.137 ns (slow)
shift mode                      setup +28.72 ns, hold +0.058 ns
worst setup path                port 1's trace bank 4 to the far bank multiplexer's
                                capture register
power                           117.32 mW
static drop                     VDD 1.19 mV, VSS 1.20 mV (0.10% each)
mutants                         29 of 30 and 18 of 20
longest groups                  drc 4,129 s, mutants 3,794 s, rtl 3,625 s
==============================  ======================================================

4 ECO Revision
==============

``make eco`` on the trim database took 3,092 s on ten threads. Its count
against the base passed at 1.38%, but its own extraction of the routed
result read setup -0.520 ns on three endpoints (the record words of both
ports' sequencer context), where its timing round's estimate had read
+0.161 ns. On each failing path, spare gates of a single size that the
patch took (``nand4_1``, ``a22oi_1``, ``a221oi_1``, ``o21ai_1``) drove 50
to 110 fF of wire and took 1.0 to 1.8 ns each. A frozen check of that
revision alone (``--only lock,design,frozen``) failed its placement item
on 53 base cells of unchanged type that had moved by up to 16 um. They
moved in the round's hold repair, which legalizes the two buffers that it
inserted over the whole design.

The ECO trim stage (``make eco-trim``, ``eco/README.rst``, section 6) puts
those 53 cells back and legalizes the five cells that covered their
places (the round's two hold buffers and three other cells), places 19
buffers beside slow drivers of long nets on the paths within 0.15 ns,
finds no hold violation, and routes 135 nets again. A first attempt
without the restore gave the same slack and left the 53 cells moved. The
second took 1,554 s on ten threads. On its own extraction it reads setup
+0.159 ns and hold +0.051 ns (fast), with no slew or capacitance miss.
Against the base it counts 1,266 cells added, removed, resized or renamed
(1.35%), no cell moved without a change of type and 931 untouched nets
rewired.

5 ECO Sign-off
==============

The whole sign-off run on the ECO trim database (``signoff run
signoff/coded_analyzer_eco.toml -j 10 --record`` in the clone with the
files of 65b66cf, from 17:16 to 18:24) gave SIGNOFF PASS with 30 groups
passed, the frozen base among them (``runs/26_eco_signoff.txt``). Setup
read +0.159 ns at the slow corner (port 1's add-compare-select, path
metric 31 to 1), hold +0.059 ns at the fast corner, shift setup +28.76 ns,
and power 117.37 mW. The rtl group proved the final netlist against the
patched RTL, with 10 of 42,945 compare points resting on 20,000 random
cycles, as the command notes.

6 Project Checks
================

The following checks ran in the clone on run 26's databases and passed:
``make check_floorplan_final`` (utilization 54.8% over the notched core),
``make scan-shift`` and ``make eco-trim-scan-shift`` (all ten chains),
``make spare_report`` (24 spare flops), and the hand-off views of both
revisions with their LEF, TopMetal2 and timing view checks. ``make
clock-report`` failed its functional slow corner: core clock registers
4.165 to 4.687 ns (0.522 ns against 0.30 ns) and fourteen gate groups
0.104 to 0.183 ns from the free registers (against 0.10 ns). The fast
corner and the shift mode passed. On the RTL of d10ea8a, ``make
four-state``, ``make trace-compare``, ``make eco-trace-compare`` and
``make mutant-proofs`` with its fault run passed in the checkout.

7 Model Run
===========

``scripts/acquisition_margins.py --packets 1000 --seed 2 -j 4
--noise-samples 16777216 --separate 20 --cleared 200 --bodies 100`` took
1,498 s on four workers; its output is ``26_acquisition_margins.txt``. The
Block Specification, section 5.2, and the design review, section 7, take
their figures from it.

8 Stage Keys
============

After both sign-off runs the clone was brought to bf01f01. There ``make -n
trim`` has nothing to do, and neither have ``make -n eco-stage`` and
``make -n eco-trim-stage`` with the arguments that ``make eco-trim``
passes, so every stage key of both revisions matches the stamp of the
database that it built.
