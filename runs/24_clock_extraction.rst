..
   ==========================================================================
   24_clock_extraction.rst
   Run 24: the clock report on the extraction, and a clock step on it
   ==========================================================================

=====================================================
Run 24: The Clock Report on the Extraction
=====================================================

Run 24 reads run 23's trim database, the signed base, with its own
extraction instead of estimated parasitics, and tries a step that balances
the core clock on that extraction. It changes no signed database: the
release databases of run 23 stay as they are, and the step ran in a build
folder of its own (``/var/cache/coded_analyzer/probe24``, ten threads).

1 What the Clock Report Read
============================

Until run 24, ``make clock-report`` gave a routed database no parasitics,
so that its sessions estimated every net from the global routes that the
database keeps. On run 23's trim database that read core clock registers
from 4.376 to 4.819 ns (0.443 ns) with every gate group within 0.080 ns of
the free registers. Sign-off times the same database on its extraction,
and the integration notes already gave its spread there (4.18 to 4.86 ns).

The report now takes the signed database's extraction at each corner: the
trim stage's own (``7_2_slow.spef`` and ``7_2_fast.spef``, the kit's
rules with sign-off's capacitance factors), which ``SIGNED_SPEF`` names in
``flow/flow.mk``. A session of the functional mode at the slow corner that
read sign-off's own slow parasitics from its run at 0cb1095 gave the same
figures to the picosecond. ``make clock-report`` on run 23's trim database
at this run's commit printed::

   FAIL func_slow: core_clk registers spread over 0.672 ns, over the target of 0.30
   FAIL func_slow: gate u_port0.u_correlator.u_history.u_history_gate.u_cell of core_clk:
        its 595 registers -0.160 ns from the free registers, over the target of 0.10
   ... (eleven gate groups in all, from -0.211 to +0.134 ns)
   CLOCK FAIL func slow: 12 failures
   CLOCK PASS func fast
   CLOCK PASS shift slow
   CLOCK PASS shift fast

The core registers arrive from 4.183 to 4.856 ns at the slow corner, and
eleven gate groups lie 0.107 to 0.211 ns from the free registers. The port
registers stay inside their windows. ``make clock-report-fault`` still
rejects its two planted faults (a register without a clock, and a gate
group 2.204 ns late). The ``clock-report`` row of ``signoff/pending``
now gives these figures.

2 Why the Estimate Differs
==========================

The following table gives each clock group's mean at the slow corner on
the global routes' estimate and on the extraction of the same database,
and its distance from the free registers' mean on each; groups whose
distances differ by 0.05 ns or more are listed, in the order of that
difference. The third distance column is a trial with fitted per-layer
values, described below.

::

   Group (top)                                                Registers  Estimate Extracted  Distance  Distance  Distance
                                                                             (ns)      (ns)  estimate extracted     trial

   u_port1.u_correlator.u_window.u_history_gate.u_cell_host          78     4.452     4.209    -0.037    -0.211    -0.173
   u_port0.u_trace.u_reader_gate.u_cell_bay0a                       121     4.422     4.209    -0.066    -0.211    -0.111
   u_port0.u_correlator.u_history.u_history_gate.u_cell             595     4.473     4.260    -0.016    -0.160    -0.001
   u_port1.u_correlator.u_history.u_history_gate.u_cell             542     4.503     4.313    +0.015    -0.107    +0.029
   u_sequencer.g_port[0].u_gate.u_cell_host                           2     4.493     4.313    +0.005    -0.107    -0.091
   u_port1.u_trace.u_reader_gate.u_cell_bay1a                       271     4.462     4.296    -0.026    -0.124    -0.106
   u_sequencer.g_port[0].u_gate.u_cell_port0                          8     4.429     4.281    -0.059    -0.139    -0.051
   u_port0.u_decoder.u_clock_gate.u_cell                            826     4.507     4.360    +0.019    -0.060    +0.056
   u_port0.u_trace.u_reader_gate.u_cell_bay0b                       128     4.409     4.268    -0.080    -0.152    -0.116
   u_port0.u_correlator.u_window.u_history_gate.u_cell_west         318     4.475     4.335    -0.014    -0.085    -0.069
   clkbuf_regs_2_ (free)                                          1,116     4.432     4.297    -0.056    -0.123    -0.062
   u_port1.u_trace.u_reader_gate.u_cell_face1                        62     4.537     4.405    +0.049    -0.014    +0.006
   u_port0.u_correlator.u_window.u_history_gate.u_cell_port0        120     4.487     4.363    -0.001    -0.057    +0.024
   u_port1.u_trace.u_reader_gate.u_cell                             414     4.442     4.427    -0.047    +0.007    -0.009
   u_port0.u_trace.u_reader_gate.u_cell_shared                        2     4.418     4.431    -0.071    +0.011    -0.066
   u_sequencer.g_port[0].u_gate.u_cell                              156     4.449     4.554    -0.040    +0.134    +0.076

The extraction is 0.094 ns earlier on the mean of the 41 groups, and
group means move by -0.243 to +0.105 ns, so that the groups' distances
from the free registers change by up to 0.174 ns. The tree stage pads
the groups up to within 0.03 ns of the latest (its tolerance) on
placement parasitics and again on the global routes, and the closure stage's leaf step moved
leaves on the global routes (``runs/clock_leaves.rst``), so the tree was
balanced against figures that the routes do not keep.

``make rc-compare`` (``flow/scripts/rc_compare.tcl`` and
``scripts/rc_fit.py``, added by this run) compares the estimate with the
extraction net by net on the signed database, and fits per-layer values
to the extraction over the detailed routes' lengths. On run 23's trim
database it printed::

   clock nets: 4303; estimated wire capacitance 83.4 pF, extracted 69.1 pF (1.207); cuts 9% of the extracted resistance
     layer        length um   fit pF/um  setRC pF/um  fit kohm/um  setRC kohm/um
     Metal2           92591   1.835e-04    1.691e-04    5.444e-03      2.535e-03
     Metal3          211238   1.723e-04    1.828e-04    1.468e-03      1.543e-03
     Metal4           91263   1.440e-04    1.665e-04    1.427e-03      6.314e-04
     Metal5           13499   1.707e-04    8.574e-05    8.295e-04      6.841e-04
   signal nets: 84984; estimated wire capacitance 1027.6 pF, extracted 977.1 pF (1.052); cuts 8% of the extracted resistance
     layer        length um   fit pF/um  setRC pF/um  fit kohm/um  setRC kohm/um
     Metal2         1480820   1.733e-04    1.691e-04    2.269e-03      2.535e-03
     Metal3         2177674   1.661e-04    1.828e-04    1.197e-03      1.543e-03
     Metal4          926681   1.918e-04    1.665e-04    7.088e-04      6.314e-04
     Metal5          821056   1.835e-04    8.574e-05    6.571e-04      6.841e-04

The estimate gives the clock nets 21% more wire capacitance than the
extraction, and the signal nets 5% more. The platform's Metal5
capacitance is half of the fitted value for both kinds, so that long
Metal5 signal nets read up to 44% below their extraction (the largest
net, 304 fF estimated against 542 fF extracted). The per-length fit
leaves a median error of 13% (clock) and 16% (signal) on single nets.

A trial session read the same database with the fitted capacitances on
every layer, in place of the platform's, and its global routes' estimate
(the resistances of that trial came from a first fit that took every cut
at 20 ohm, and are not the ones above). Its distances are the last
column of the table: four groups came within 0.04 ns of the extraction's
distance, and others did not (port 0's history gate at -0.001 against
-0.160 ns, port 1's at +0.029 against -0.107 ns). Per-layer values alone
therefore did not reproduce the extraction's group offsets in this
trial; the global routes' topology differs from the detailed routes' as
well. A trial with fitted resistances was not run.

3 A Clock Step on the Extraction
================================

``flow/scripts/clock_extracted.tcl`` runs the project's clock steps again
on the routed database with every net that they leave alone read from the
extraction, and the nets whose pins they change estimated from the
placement (the closure stage's ``eco_read_spef_except``):

1. each clock group more than half a step before the register mean plus
   0.06 ns gets ``sg13g2_buf_4`` pads at its top (clock_groups.tcl's
   ``pad_top``), the first measuring the step and the rest following it;
2. outlying leaves move onto nearer nets of their group
   (``eco_clock_leaves.tcl``, as in the closure stage);
3. early leaves get buffers ahead of their leaf buffer, up to their
   clock's mean (``clock_padding.tcl``, as in the tree stage).

The stage's legalization (``eco_route_end``) then places the new cells
with every other cell held, and only the changed nets lose their wires.
A first trial padded every group up to the latest, as the tree stage
does, and stopped after one round: the pads made the free tree under
``clkbuf_regs_1_`` the new latest group (4.853 ns late arrival, from
4.782), so that the rounds would chase it upwards.

The step printed on run 23's trim database (its own figures, late
arrivals over the late derate, as the clock report reads them)::

   Extraction before the step: core clock registers 4.183 to 4.856 ns (spread 0.672, mean 4.392); 11 gate groups over 0.10 ns
   Clock groups: 22 pads at 18 tops.
   After the groups: core clock registers 4.320 to 4.856 ns (spread 0.535, mean 4.457); 1 gate groups over 0.10 ns
   Moved 48 clock leaves, 10 stayed; removed 19 idle clock buffers.
   After the late leaves: core clock registers 4.312 to 4.811 ns (spread 0.499, mean 4.454); 0 gate groups over 0.10 ns
   Inserted 459 buffers ahead of 420 early clock leaves.
   After the early leaves: core clock registers 4.348 to 4.804 ns (spread 0.456, mean 4.469); 0 gate groups over 0.10 ns

with the timing of that estimate at setup +0.187 ns and fast-corner hold
+0.041 ns, before hold repair. The early-leaf step pads the host and ring
clocks' early leaves as well, as it does in the tree stage.

The late end stays at leaves that the leaf step could not move (ten in
all), read from the step's log and from the extraction of the trim
database:

- five share a net with a bank clock pin, which the step leaves alone so
  that the bank offsets stand: port 1's leaves 181 to 184 on the
  repeater ``clkrep_10513966``, whose net runs 462 um to bank 5's clock
  pin, and port 0's leaf 21 on a pad beside bank 3's (0.24 to 0.30 ns
  after the mean after the group pads);
- one register of the sequencer's port 0 context,
  ``re_coding_s2``, hangs at the end of two repeaters of a single load
  (206 um and 8 um), at 4.856 ns, 0.40 ns after the mean;
- three late leaves (0.18 to 0.22 ns), two behind port 1's window
  history gate ``u_cell_host``, whose group the pads took 0.25 ns later,
  and one behind port 0's history gate ``u_cell_port1``, and one early
  leaf of the sequencer's port 1 gate (-0.127 ns), each with no net of its
  gate within 400 um that brings it inside the window.

4 The Step Routed
=================

The step's database was routed, filled and extracted by the trim stage's
own scripts (``eco_finish.tcl`` and ``eco_report.tcl``), with the stage's
variables as ``flow/stages/closure.mk`` sets them, on ten threads, in the
run's own build folder. The commands, from the checkout's root, with
``P=/var/cache/coded_analyzer/probe24`` and the trim database and its
``7_2`` parasitics copied to ``7_0_trim.odb``, ``7_0_trim.sdc``,
``7_0_slow.spef`` and ``7_0_fast.spef`` in its results folder::

   O="make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$P/work \
      FLOW_VARIANT=balance NUM_CORES=10 ECO_HOLD_MOVES=1000"
   $O RUN_LOG_NAME_STEM=7_1_balance RUN_SCRIPT=$PWD/flow/scripts/clock_extracted.tcl run
   $O RUN_LOG_NAME_STEM=7_1_finish ECO_FINISH_DB=7_1_balanced RUN_SCRIPT=$PWD/flow/scripts/eco_finish.tcl run
   $O RUN_LOG_NAME_STEM=7_2_extract ECO_REPORT_DB=6_1_fill ECO_REPORT_STEM=7_2 \
      RUN_SCRIPT=$PWD/flow/scripts/eco_report.tcl run
   CLOCK_REPORT_DIR=$P/clock_balanced scripts/clock_report.sh RESULTS/6_1_fill.odb \
      RESULTS/7_2_slow.spef RESULTS/7_2_fast.spef

They are not a make target of the flow. The step took 27.7 min (one
thread for the most part); its hold repair inserted 3 buffers, and 702
nets lost their wires. The route took 59.6 min: three detailed routes of
1,097, 1,196 and 1,118 s, the first for the changed nets and one after
each antenna round (3 nets, then 1, then none), each ending with no
violation. The stage's comparison with the trim database::

   ECO COMPARE PASS: 0 cells moved, 194 untouched nets rewired, 510 cells changed (0.56%)

with 491 cells added and 19 removed (idle clock buffers). The
extraction of the routed result read::

   slow max worst slack    0.166 ns   total negative slack      0.000 ns
   slow min worst slack    0.132 ns   total negative slack      0.000 ns
   fast min worst slack    0.047 ns   total negative slack      0.000 ns
   slew misses 0   capacitance misses 0

against +0.173 ns setup and +0.011 ns fast-corner hold on the same
extraction of the trim database. The clock report on it::

   FAIL func_slow: core_clk registers spread over 0.511 ns, over the target of 0.30
   CLOCK FAIL func slow: 1 failure
   CLOCK PASS func fast
   CLOCK PASS shift slow
   CLOCK PASS shift fast

The core registers arrive from 4.373 to 4.884 ns, and every gate group
lies within 0.10 ns of the free registers (from -0.100 to +0.039 ns), so
the gate target is met on this database and the spread falls from 0.672
to 0.511 ns. The routes put the spread 0.055 ns above the step's own
estimate.

5 What Remains
==============

A session on the routed result listed the registers at both ends:

- the latest, 4.884 ns, is the sequencer's ``re_coding_s2`` at the end of
  two repeaters of a single load each (section 3);
- from 4.757 to 4.801 ns, six delay line registers of port 1's moving sum,
  each padded at its own pin by a ``sg13g2_buf_2`` of the early-leaf
  step, came later after routing than the step's estimate;
- from 4.730 to 4.759 ns, the registers of the leaves that share a net
  with a bank clock pin (port 1's leaves 181, 182 and 184, port 0's leaf
  21);
- the earliest, 4.373 to 4.387 ns (0.11 ns before the mean of 4.482 ns),
  are two leaves of port 1's reader gate and one of its ``face1`` clone;
  whether the early-leaf step padded them, and by how much, was not read.

Each end needs a change that the step does not make: the single-load
repeaters taken out, the leaves on bank clock nets moved to the net above
(which the closure stage refuses, because run 19's such move raised the
bank's clock slew from 0.33 to 0.48 ns), pads at register pins judged
after routing, and the early leaves read again after routing. The result was not signed off, and
the ECO revision was not rebuilt on it: the release databases stay run
23's, whose report reads 0.672 ns. The step stays a probe script
(``flow/scripts/clock_extracted.tcl``) outside the flow's stages until a
run carries it through sign-off.
