# Coded PHY transmitter analyzer

The analyzer measures the LE Coded PHY transmissions of two devices under
test at once. Each port finds the preamble in 12-bit I/Q samples, stores the
packet's symbol frequencies in six 512x64 SRAM banks, decodes it at S=8 or
S=2 with a radix-4 Viterbi decoder, checks its CRC and measures frequency
offset, deviation and drift against the re-encoded ideal symbols. A shared
sequencer writes each packet's PDU and measurement record into a two-port
buffer per port, which the host reads on its own clock. The block is
`coded_analyzer`, flat in the IHP SG13G2 kit at 117.5 MHz, with 14 SRAM
macros.

![run 19's closure database, standard cells coloured by unit](runs/19_layout.png)

The picture shows run 19's closure stage database, the signed one, on the
edges floorplan, with the standard cells coloured by unit and the SRAM
macros outlined. Its global route congestion (`runs/19_congestion.png`) and
its worst setup path (`runs/19_worst_path.png`) lie beside the run
records. `make pictures` draws all three from the build, and `make signoff`
runs it.

## Targets and results

The design is not signed off, and release 1.0 is not declared. Run 19
(`runs/19_closure_pass.rst`) took run 17's synthesis through every stage of
the flow to the closure stage's database in 4 h 25 min of stage time (2 h
46 min from synthesis to the final GDS, 79 min of closure). The sign-off
command ran on the final stage's database whole, and on the closure stage's
database, which is the signed one (`SIGNED_RESULTS` in `flow/flow.mk`), by
groups without DRC. The table gives the closure database's figures where
that run made them, and the final database's where only its whole run did.
The ECO revision's stage has run to its end on run 18's final database
only (open items).

| Target | Required | Measured | Where |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C | 8.51 ns (117.5 MHz) | closure database: setup -0.181 ns (4 of 26,365 endpoints, TNS -0.346 ns), worst the sequencer's arithmetic unit from `quotient[53]` to `result[30]`; final database: -0.486 ns (19 endpoints, TNS -1.73 ns) | run 19, sign-off (slack) of both databases |
| Hold, fast and slow corners | 0 ns | closure database: met at both corners (+0.002 ns at the fast corner); final database: -0.021 ns at the fast corner (4 endpoints, port 1's trace writer into bank 3's `A_DIN[7]`) | run 19, sign-off (slack) |
| Recovery and removal | 0 ns | pass (the reset trees of the tree stage; +3.68 ns of recovery at the tree stage) | run 19, sign-off (slack) |
| Sync strobe after the completing sample | at most 12 cycles | 11 cycles | `make bench`, every run |
| Analysis of an S=8 packet with four candidates | 1,000 cycles plus 24 a byte | 461 cycles over 24 per byte at most (259 in the workload run) | `make bench` |
| Bench runs | all pass | 16 of 16 items, eleven runs | `make bench`; run 19, sign-off (bench) of the final database |
| Bench on the synthesized and final netlists | all pass | 22 of 22 on the closure database | run 19, sign-off (gatesim) |
| Equivalence of final and synthesized netlists | proved | proved (6 of 6) on both databases | run 19, sign-off (equiv) |
| Clock-domain crossings | every one listed with its scheme | 13 of 13 items pass | run 19, sign-off (crossings) |
| Coverage of lines and branches | 90% | 98.4% and 97.9% | `make bench` |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 17 of 20; the three survivors are equivalent | run 18, sign-off (mutants); `make mutant-proofs` |
| Output trace against the cycle reference | identical | identical on all eleven cases | `make trace-compare`, run 19's project checks |
| No control output unknown after reset | none | none | `make four-state` |
| Cells | about 33,000 planned; lock 66,000 | 69,241 synthesized without buffers; 1.659 mm2 of cells in the closure database with the tree, repair and spares; the size group passes on both databases | run 19 |
| Utilization over the notched core | 54% | 54.2% (3,568 x 2,230 um) | run 19, floorplan check of the closure database |
| Global route overflow | none | none, 7.48 m of wire | run 19 |
| Routing violations | none | none; the routing group passes on both databases | run 19, sign-off (routing) |
| Supply grid | every supply pin connected | passes (7 of 7) | run 19, sign-off (grid) |
| Clock trees | clock pin slew at most 150 ps; port registers within the window; on the routed database, core registers within 0.30 ns and each gate's group within 0.10 ns of its clock's free registers | sign-off's clocks group passes (22 of 22) on the final database; the project's report on the closure database: core registers 4.187 to 4.795 ns (0.608 ns, over 0.30; 0.513 ns on the final database), every gate's registers within 0.092 ns of the free registers, port registers all inside their windows | run 19, sign-off (clocks), `make clock-report` |
| Slew, capacitance and fanout | the kit's and the macros' limits | closure database: 1 slew miss (port 1's bank 3 `A_DIN[18]`, 0.614 ns at most 0.595) and 4 capacitance misses of 1.5 to 18 fF; every port buffered; no fanout miss | run 19, sign-off (electrical) |
| Scan chains | all shift | all ten chains shift on the closure netlist | run 19, `make scan-shift` |
| Spare flip-flops on clock leaves | fanout at most 8, on the chains | pass (24) | run 19, `make spare_report` |
| Hand-off LEF with the notch free, no TopMetal2 shape, each timing view at its own corner | pass | pass on the closure database (base views) | run 19, `make handoff_views HANDOFF_REVISION=base`; the ECO revision's views of run 18 pass the same checks (`runs/handoff_views.rst`) |
| ECO within 2% of the instances | 2% | 1,198 cells added, removed, resized or renamed (1.32%) on run 18's final database, none moved | `make eco`, `runs/eco_stage.rst`, section 10 |
| LVS | clean | clean (11 of 11 items) on both databases | run 19, sign-off (lvs) |
| Antennas | clean | none over the ratio on either database (route stage: 32 nets, then 1, then none; closure: 8, then 1, then none) | run 19, sign-off (antenna) |
| Static drop per rail | 3% | passes; VDD 1.59 mV (0.13%), VSS 0.85 mV (0.07%) on the closure database, from the ir group's logs | run 19, sign-off (ir) |
| Power | computed | passes (5 of 5); 113.4 mW on the workload run at the typical corner, closure database | run 19, sign-off (power) |
| DRC | clean, no waiver | final database: clean (the drc group's items pass; it failed only on run 18's stale pending row, now removed; density not checked), run 18's NW.b1 markers gone; closure database: not run | run 19, sign-off (drc) of the final database |

## RTL freeze

The RTL is frozen at commit 390d17a, which took the tie rule of the
add-compare-select from a kit tie cell (ECO dry run, `runs/eco_dry_run.rst`).
Later RTL changes need a reason from a report, a review or a failing test.
Two have been made since, in the sequencer and the ring node, each for a
crossing hazard that a unit bench showed failing (design review, section 4).
The full layout of run 7 (1.642 mm2 of cells, 1.994 mm2 of macros) fills
54% of the notched core of a 1.6:1 outline with the notch at 35% by 40% at
3,568 x 2,230 um (bounding box 7.957 mm2, notched core 6.748 mm2). The
floorplan moved to that outline in run 8; the floorplan check holds a
placed database to 50 +- 4% (the tree, the repair after it and the spare
clusters added 4.2 points in run 7) and the final one to 54 +- 4%.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface datasheet, verification plan, design review |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | top-level testbench, unit benches, output trace harness |
| `model/` | bit-exact reference model and packet generator (Python) |
| `tests/cases/` | definitions of the bench runs |
| `tests/mutants/` | miters of the mutant equivalence proofs |
| `flow/` | OpenROAD-flow-scripts configuration, constraints by mode, Tcl hooks |
| `scripts/` | case generation, trace comparison, floorplan check |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, layout picture |

## Tools

The project needs the installed sign-off command `signoff`, which judges
every check of the block, and OpenROAD-flow-scripts with the IHP SG13G2 kit,
Yosys with its slang frontend, Verilator, Icarus Verilog, OpenROAD, KLayout
and Python 3 with NumPy. Only `SIGNOFF PASS` from `signoff` counts as signed
off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, four-state check, crossing benches, bench and coverage, mutant proofs, mutants, and the flow through global placement and legalization with the early sign-off and the floorplan check |
| `make signoff` | both revisions from a clean checkout to GDS (the ECO revision by `make eco` on the base's routed database), `signoff run` of `signoff/coded_analyzer.toml` and of `signoff/coded_analyzer_eco.toml` side by side on 7 threads each, and the project's checks beside them; it takes hours and runs outside CI |
| `make cases` | writes the bench's stimulus and expected results to `build/cases/` |
| `make bench`, `make mutants` | `signoff run` of the lock, design, bench and coverage checks, and of the mutants |
| `make mutant-proofs` | equivalence proofs of the mutant survivors that no port shows, each unit against its mutant |
| `make trace-compare` | output traces of the cycle reference against the current RTL |
| `make crossing-benches` | unit benches of the hand-over, release and configuration crossings with the toggles at the crossing bound and the synchronizers on time and late |
| `make synth floorplan place cts grt route final` | the flow stages; each stage runs again only when the content of its inputs, or its thread count, changes, and adds its wall time to `build/flow/stage_times.txt`; `FLOORPLAN_VARIANT=rows` builds the earlier macro arrangement |
| `make pictures` | the final layout with its cells coloured by unit, the global route congestion map and the worst setup path of the final database, as PNG files |
| `make closure` | timing repair on the routed database: extraction at both corners, outlying core clock leaves moved onto nearer nets of their group, repair of slew, setup and hold, legalization of the new and resized cells around the others, global and detailed routing of the changed nets alone (`flow/scripts/eco_route.tcl`; the detailed router keeps the other nets' wires unless a violation involves them), antenna round and fill, a count of moved cells and changed wires against the routed database (`6_0_eco_changes.rpt`), then the final report and GDS of the `closure` variant, whose database sign-off, the project's checks, the ECO stage and the hand-off views read (`SIGNED_RESULTS` in `flow/flow.mk`); run 19's took 79 min on 10 threads |
| `make check_floorplan`, `make check_floorplan_final` | the placed or final design against the floorplan and scan targets, with utilization over the notched core and the outline at 54% |
| `make four-state` | no control output unknown after reset, in Icarus |
| `make scan-shift` | a pattern shifted through every scan chain of the final netlist in Verilator |
| `make clock-report` | arrival, skew, slew and tree fanout of every clock, and the port registers' distance from the mean, at each corner and mode; in shift mode the scan enable's slack against its own input budget |
| `make handoff` | hand-off views of each revision in `build/handoff/base` and `build/handoff/eco` (GDS, LEF, Liberty and SPEF at the slow, typical and fast corners each in a session of its own, netlists with and without supply pins, SDC of both modes), then the hand-off LEF check (notch free on every layer, sample pins reachable from the notch), the check that no TopMetal2 shape is drawn and the check that each timing view carries its own corner; `HANDOFF_REVISION=base` or `eco` builds one (`doc/integration.rst`) |
| `make spare_report` | each spare flip-flop's clock leaf, its fanout, scan neighbours and tied inputs |
| `make eco-dry-run` | synthesizes the change order's RTL from `eco/` and counts its cells against 2% of the base instances |
| `make eco` | the ECO revision on the signed routed database: the patched RTL synthesized, its changed cones patched into a copy of the base database on spare cells and new cells beside them, the new registers on spare flops already on the decoders' clock leaves and chains, only the changed nets routed, then the count of added, removed, resized and moved cells against 2% (`eco/README.rst`, section 5); `ECO_START` names another base |
| `make eco-bench`, `make eco-gate-bench` | the bench on the patched RTL, and on an ECO netlist (`ECO_GATE_NETLIST`), against the model with the change order |
| `make eco-trace-compare` | the output traces of both revisions over every case, each difference shown to be a record word 15 value or a decision at a tie |
| `make eco-scan-shift`, `make eco-frozen` | the scan shift on the ECO database, and the removed-cell list of the sign-off configuration's frozen table |
| `make path_causes` | the worst 20 setup paths of the core clock at the tree stage and on the signed database, each put down to the tree, wire detour, hold repair or logic depth |
| `make power-sources` | the static drop analysis's feed points, where the chip's TopMetal2 rails cross the TopMetal1 straps |
| `make trace-compare-fault`, `make mutant-proofs-fault`, `make check_floorplan_faults`, `make four-state-fault`, `make scan-shift-fault`, `make clock-report-fault`, `make check_handoff_lef_fault`, `make check_topmetal2_fault`, `make spare_report_fault`, `make eco-dry-run-fault`, `make closure_compare_faults`, `make eco-count-faults`, `make eco-trace-compare-fault`, `make handoff_faults` | each project check shown rejecting a planted fault |

`build/` is best a link to a folder outside the checkout, such as
`/var/cache/coded_analyzer/build`.

## Open items

- The design is not signed off. Run 19's misses stand in
  `signoff/pending`. On the closure database, the signed one: setup
  -0.181 ns at the slow corner on 4 endpoints (the sequencer's arithmetic
  unit), one slew miss at port 1's bank 3 `A_DIN[18]` and four capacitance
  misses of 1.5 to 18 fF, which the closure stage's footprint-keeping repair
  left. Hold, antennas, routing and LVS pass. DRC of the closure database
  has not run: its whole sign-off run takes about as long as the final
  database's (DRC alone over two hours). The final database's DRC group
  passed its items (NW.b1 included; density not checked), and failed only
  on run 18's stale pending row, now removed.
- The core clock's register spread is 0.608 ns on the closure database
  against the 0.30 ns target, and 0.513 ns on the final database. The
  closure stage's clock leaf step (`runs/clock_leaves.rst`) took run 18's
  final database from 0.487 to 0.318 ns in its trial, but on run 19 it
  moved 558 leaves on its own extraction's arrivals, and the early end
  came earlier. The step now judges on the global routes, as the report
  does, takes a move only into the window, and keeps every leaf within the
  unmoved registers' span; on a copy of run 19's final database, without
  detailed route, that gave 0.443 ns (`runs/clock_leaves.rst`, sections 5
  to 8). The late end stays, from five leaves that share a net with a bank
  clock and five with no feed in reach. The closure stage has not run with
  this version, so `make signoff` from this commit runs the closure stage
  again and does not repeat run 19's closure database.
- The ECO revision is not signed off. Its stage ran end to end on run 18's
  final database (`runs/eco_stage.rst`, section 10): 1,198 cells changed
  (1.32%), none moved, no routing violation or antenna net, all chains
  shifting; sign-off by groups passed frozen, equiv, structure, placement
  and antenna, and setup missed by 0.54 ns. The drivers of the new
  registers and the tap rule were changed since (section 11, -0.20 ns in
  the estimate before routing). On run 19's final database the change
  session ended and its route was stopped to free memory for the sign-off
  runs (section 12); the stage is to run on the closure database next.
  The ECO revision's hand-off views of run 18 pass their three checks.
- Run 19 took 2 h 46 min from synthesis to the final GDS and 79 min of
  closure, over the aim of about 2.5 hours: the route stage's second
  antenna round and the closure stage's three detailed routes (about
  18 min each, however few nets change) are most of it.
- Two hazards of the clock-domain crossings, found by reading the frozen
  RTL, are fixed after the freeze, each with a failing test as its written
  reason (design review, section 4): the sequencer takes no slot within six
  core edges of a hand-over, and the ring node keeps its held configuration
  over a ring reset. `make crossing-benches` (in CI) covers both; both
  changes have been through run 18 and its sign-off.
- The edges floorplan's review (design review, section 5) leaves open
  port 1's middle bay and regions for the correlators beside their sample
  pins; run 18's layout shows port 0's correlator spread along the north
  edge.
- The changed cones of the change order hold 2,686 cells (3.9%), over 2%,
  although the patch on the base adds far fewer; the ECO stage's count
  from the databases is the one that stands (0.94% on run 11's).
- The mutants check catches 30 of 30 and 17 of 20 (29 and 16 before the
  twins run). The twins run plays the same failing packets on both ports
  at the same edges, three times with a packet waiting for a slot, and
  compares the two ports' outputs in every cycle. It catches the two
  survivors that only move a hand-over in time, `release_sender.sv:61`
  (the release hold count of port 0) and `sequencer.sv:237` (the slot hold
  of port 1). The three that remain are equivalent:
  `phase_select.sv:105` (bit 8 of `distance_next` stuck at 1),
  `reencoder.sv:170` (`step[0]` cleared at S=2) and `reencoder.sv:130`
  (`state == STREAM` stuck at 1). The verification plan (section 4.3)
  gives the argument on the RTL for each, and `make mutant-proofs` proves
  each unit against its mutant by k-induction on smtbmc with z3, in about
  two minutes on two threads, under the constraints that the plan lists.
  `make mutant-proofs-fault` shows each miter finding a differing output
  of a non-equivalent change at the same line. The sign-off command's own
  proof reaches no verdict on the three within its time, so it still
  counts them as survivors.
- The measured size is about twice the planned 33,000 cells; the locked
  limits plan 66,000, which the synthesized count stays within (1.5 times
  is allowed).
- Bursts need at least three samples after a packet's last symbol
  (interface datasheet, section 2).
