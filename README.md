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

![run 11's final layout, standard cells coloured by unit](runs/layout.png)

The picture shows run 11's final stage database, with the standard cells
coloured by unit and the SRAM macros outlined. Its global route
congestion (`runs/11_congestion.png`) and the worst setup path of its
final database (`runs/11_worst_path.png`) lie beside the run records.
`make pictures` draws all three from the build, and `make signoff` runs it.

## Targets and results

The design is not signed off. The last sign-off run is run 11's `make
signoff` at commit 958201c: the level rebuilt to GDS from the kept stage
stamps, `signoff run signoff/coded_analyzer.toml -j 10` in both modes on
the final stage's database, and the project's checks beside it
(`runs/11_clock_taps.rst`). Run 11 is the fourth full pass of the frozen
RTL on the outline for 54%, with late clock subtrees fed from taps. Its
misses stand in `signoff/pending`. Four groups failed in that run beyond
the listed misses: clocks on a pending row for a miss that run 11 no
longer has (removed since), routing and lvs on new shorts that no row
listed yet (listed since), and record because the main figures had never
been recorded (`runs/signoff.csv`, written since by `--record` on the same
database, 14 of its 15 figures; the routing group's wire length is not yet
recorded).

Run 11's closure stage, as it then was, ran to its end on run 11's final
database and took setup from -2.43 to -0.76 ns in its own extraction, but
sign-off has not run on its result. That stage removed every signal wire
and routed the whole block again. It is now a repair on the routed wires
that routes only the nets whose pins changed (`runs/closure_incremental.rst`),
which has not yet run to its end.

The flow of this revision differs from run 11's in its floorplan, clock
tree, placement and repair, and none of it has been through a whole run
(runs 13 to 17, `runs/table.rst`):

- The Metal5 straps of the flipped banks keep 9 um from the pin edge, for
  run 11's shorts, and rows end at least 2.5 um from every macro, for its
  NW.b1 markers (run 13).
- In the rows floorplan the channel between port 0's bank columns is
  170 um and port 1's decoder band 320 um, for run 13's overflow (run 14).
- The core clock is distributed by region with a trunk through the
  channels, and every clock group is matched at its top on the tree's and
  again on the global routes (specification, section 11).
- Setup repair's chains of single-strength buffers are removed after each
  repair (38 chains of up to 39 cells after run 13's tree).
- Global placement stays wirelength-driven. The timing-driven mode, with
  one timing iteration at 14% overflow, took the rows floorplan's placed
  database from -1.92 to +0.19 ns of setup (run 15) but ended the edges
  floorplan's placement repair at -5.46 ns against -0.38 ns (run 16,
  `runs/placement_modes.rst`).
- The margin repair of long nets runs in the tree stage, since at global
  route it took over an hour in run 14.
- The macros are stacked against the die edges (`FLOORPLAN_VARIANT=edges`,
  `runs/floorplan_edges.rst`): a probe route of its placement had no
  overflow and a 17% shorter route than run 14's placement. Runs 13 and
  14 left the earlier rows with 157 and 51 overflow.
- Detailed routing and the final stage run on 14 threads, the other
  stages on 8.

| Target | Required | Measured | Where |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C | 8.51 ns (117.5 MHz) | setup -2.43 ns (308 endpoints), worst through the sequencer's port 0 record mux; -0.84 ns in the flow's final report after the closure stage, not signed off | run 11, sign-off (slack); closure stage log |
| Hold, fast and slow corners | 0 ns | -0.10 ns slow (6 endpoints), -0.32 ns fast (57), mostly scan data inputs; output hold -0.005 ns at `scan_out[2]` | run 11, sign-off (slack) |
| Recovery and removal | 0 ns | recovery -0.68 ns (530) from the core reset synchronizer's buffer chains; removal passes | run 11, sign-off (slack) |
| Sync strobe after the completing sample | at most 12 cycles | 11 cycles | `make bench`, every run |
| Analysis of an S=8 packet with four candidates | 1,000 cycles plus 24 a byte | 461 cycles over 24 per byte at most (259 in the workload run) | `make bench` |
| Bench runs | all pass | 15 of 15 items, ten runs (14 of 14 with nine runs in run 11) | `make bench`; run 11, sign-off (bench) |
| Bench on the synthesized and final netlists | all pass | 18 of 18 | run 11, sign-off (gatesim) |
| Equivalence of final and synthesized netlists | proved | proved (6 of 6) | run 11, sign-off (equiv) |
| Clock-domain crossings | every one listed with its scheme | 13 of 13 items pass | run 11, sign-off (crossings) |
| Coverage of lines and branches | 90% | 98.4% and 97.9% | `make bench` |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 17 of 20; the three survivors are equivalent | `make mutants`, `make mutant-proofs` |
| Output trace against the cycle reference | identical | identical on all ten cases | `make trace-compare` |
| No control output unknown after reset | none | none | `make four-state` |
| Cells | about 33,000 planned; lock 66,000 | 69,241 synthesized without buffers; 1.742 mm2 of cells in run 11 with the tree, repair and spares | run 11 |
| Utilization over the notched core | 54% | 55.4% (3,568 x 2,230 um) | run 11, floorplan check of the final database |
| Global route overflow | none | 230 with Metal2 and Metal3 adjustments of 0.50 and 0.40 (247 in run 10, 916 in run 9); 157 and 51 on the rows floorplan in runs 13 and 14; none on the edges floorplan after the tree (run 17) and on a probe route of its placement (run 14e) | run 11; runs 13, 14, 14e, 17 |
| Routing violations | none | 13 after 20 iterations and an antenna round, shorts and spacing against VDD and VSS at the top edge of port 0's banks 2 and 3 (6 before the antenna round) | run 11 |
| Supply grid | every supply pin connected | passes (7 of 7) | run 11, sign-off (grid) |
| Clock trees | clock pin slew at most 150 ps; port registers within the window; on the routed database, core registers within 0.30 ns and each gate's group within 0.10 ns of its clock's free registers | passes (run 10's shift-mode port miss is gone); the project's report: register skew 2.56 ns, port 1 sample registers up to 0.383 ns from the mean against 0.3 ns; the scan enable, now held to its own budget in the shift mode, +30.09 ns setup and +2.55 ns hold; the region trees of run 14 kept the clock groups' means within 0.146 ns on the global routes (no routed database) | run 11, sign-off (clocks), `make clock-report`; run 14, global route log |
| Slew, capacitance and fanout | the kit's and the macros' limits | 11 slew misses (worst 5.31 ns) and 74 capacitance misses (worst 412 fF) at the slow corner; port 1 bank 4's `A_DIN[50]` at 1.20 ns against 0.48 ns at the typical corner | run 11, sign-off (electrical) |
| Scan chains | all shift | all ten chains shift on the final netlist | run 11, `make scan-shift` |
| Spare flip-flops on clock leaves | fanout at most 8, on the chains | pass | run 11, `make spare_report` |
| Hand-off LEF with the notch free | no shape in the notch | passes | run 11, `make handoff` |
| No TopMetal2 shape | none | none | run 11, `make handoff` |
| ECO within 2% of the instances | 1,384 cells | 640 cells added by the patch (0.92%); 2,686 in changed cones | `make eco-dry-run`, `runs/eco_dry_run.rst` |
| LVS | clean | 2 shorts: the routing shorts join VDD and VSS to three signal nets (the kit's SRAMs as black boxes) | run 11, sign-off (lvs) |
| Routing rules, antennas | clean | 5 shorts to VDD and VSS; 18 antenna nets (worst ratio 420, at most 200) | run 11, sign-off (routing, antenna) |
| Static drop per rail | 3% | VSS 0.11% (1.32 mV), VDD 0.14% (1.69 mV) | run 11, sign-off (ir) |
| Power | computed | passes (5 of 5), 118 mW total in the drop analysis | run 11, sign-off (power, ir) |
| DRC | clean, no waiver | 19 NW.b1 markers (PWell under 1.8 um between NWells) along the west edge of record buffer 1, where the standard cell rows end 1.76 um from the macro; no other rule of the main and extra decks fired (density not checked); the group took 2 h 51 min | run 11, sign-off (drc) |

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
| `make signoff` | the level from a clean checkout to GDS, `signoff run signoff/coded_analyzer.toml`, then the project's checks below; it takes hours and runs outside CI |
| `make cases` | writes the bench's stimulus and expected results to `build/cases/` |
| `make bench`, `make mutants` | `signoff run` of the lock, design, bench and coverage checks, and of the mutants |
| `make mutant-proofs` | equivalence proofs of the mutant survivors that no port shows, each unit against its mutant |
| `make trace-compare` | output traces of the cycle reference against the current RTL |
| `make crossing-benches` | unit benches of the hand-over, release and configuration crossings with the toggles at the crossing bound and the synchronizers on time and late |
| `make synth floorplan place cts grt route final` | the flow stages; each stage runs again only when the content of its inputs, or its thread count, changes, and adds its wall time to `build/flow/stage_times.txt`; `FLOORPLAN_VARIANT=rows` builds the earlier macro arrangement |
| `make pictures` | the final layout with its cells coloured by unit, the global route congestion map and the worst setup path of the final database, as PNG files |
| `make closure` | timing repair on the routed database: extraction at both corners, repair of slew, setup and hold, legalization of the new and resized cells around the others, global and detailed routing of the changed nets alone (`flow/scripts/eco_route.tcl`; the detailed router keeps the other nets' wires unless a violation involves them), antenna round and fill, a count of moved cells and changed wires against the routed database (`6_0_eco_changes.rpt`), then the final report and GDS of the `closure` variant; sign-off and the hand-off views read the final stage's database until one pass of this stage has ended (`SIGNED_RESULTS` in `flow/flow.mk`) |
| `make check_floorplan`, `make check_floorplan_final` | the placed or final design against the floorplan and scan targets, with utilization over the notched core and the outline at 54% |
| `make four-state` | no control output unknown after reset, in Icarus |
| `make scan-shift` | a pattern shifted through every scan chain of the final netlist in Verilator |
| `make clock-report` | arrival, skew, slew and tree fanout of every clock, and the port registers' distance from the mean, at each corner and mode; in shift mode the scan enable's slack against its own input budget |
| `make handoff` | hand-off views in `build/handoff/` (GDS, LEF, Liberty and SPEF per corner, netlists, SDC), then the hand-off LEF check (notch free on every layer, sample pins reachable from the notch) and the check that no TopMetal2 shape is drawn |
| `make spare_report` | each spare flip-flop's clock leaf, its fanout, scan neighbours and tied inputs |
| `make eco-dry-run` | synthesizes the change order's RTL from `eco/` and counts its cells against 2% of the base instances |
| `make power-sources` | the static drop analysis's feed points, where the chip's TopMetal2 rails cross the TopMetal1 straps |
| `make trace-compare-fault`, `make mutant-proofs-fault`, `make check_floorplan_faults`, `make four-state-fault`, `make scan-shift-fault`, `make clock-report-fault`, `make check_handoff_lef_fault`, `make check_topmetal2_fault`, `make spare_report_fault`, `make eco-dry-run-fault`, `make closure_compare_faults` | each project check shown rejecting a planted fault |

`build/` is best a link to a folder outside the checkout, such as
`/var/cache/coded_analyzer/build`.

## Open items

- The design is not signed off, and no whole pass has run on this
  revision. Run 11's misses (table above) stand in `signoff/pending`:
  setup -2.43 ns over 308 endpoints, recovery -0.68 ns, hold -0.32 ns at
  the fast corner, 13 routing violations and the matching LVS shorts at
  the top edge of port 0's banks 2 and 3, 18 antenna nets and 19 NW.b1
  markers beside record buffer 1. The straps and row ends that answer the
  shorts and NW.b1 have been through the floorplan stage only; the reset
  trees, which took the recovery slack at the tree stage to +3.2 and
  +3.6 ns in runs 13 and 14, have not been through routing.
- The edges floorplan, now the default, has been through placement, a
  probe route and the tree stage (runs 14e, 16 and 17). Run 17's tree
  stage ended at -0.81 ns of setup (TNS -0.94 ns) and +0.04 ns of hold,
  against -1.99 ns (TNS -15.68 ns) for run 14 on the rows. Its global
  route had no overflow and 7.36 m of wire (run 14: 51 and 8.96 m), with
  -2.23 ns of setup before repair (run 14: -9.10 ns), but the stage's
  repair and everything after it have not run. Its review (design review,
  section 5) leaves open port 1's middle bay (335 nets through about 410
  tracks) and regions for the correlators beside their sample pins.
- On the rows floorplan the region clock trees kept the groups within
  0.12 ns on placement parasitics but spread to 0.95 ns on the global
  routes of run 13, the box in the congested channel between port 0's
  columns the latest. In run 14 (170 um channel) the spread was 0.40 ns
  before and 0.15 ns after the groups were matched again on the routes.
  The targets on the routed database (0.30 ns register skew, 0.10 ns for
  each gate's group) have not been measured on a routed database.
- The worst paths at the tree stage on the rows floorplan (runs 13 and 14)
  are the sequencer's port 0 context, whose registers and record mux the
  placer put on both sides of the double bank row in the middle of the
  block; on global routes the record mux read -9.1 to -9.6 ns before
  repair. The edges floorplan has no such row.
- Repair at global route was over an hour on run 14, most of it the margin
  repair_design, which now runs in the tree stage. The global route stage's
  time on the new flow is not yet measured, nor the closure stage's.
- The closure stage now repairs on the routed wires and routes only the
  changed nets (`runs/closure_incremental.rst`). On run 11's database its
  repair took setup from -2.43 to -0.76 ns in about 10 minutes and its
  detailed route went from 4,854 violations in the first iteration to 20 in
  the sixth; the route's end, the antenna round, fill, the count of moved
  cells and the stage's total time have not been measured.
- Scan chains are stitched at placement by location; they are not yet
  reordered after the tree so that neighbours share a clock leaf.
- Two hazards of the clock-domain crossings, found by reading the frozen
  RTL, are fixed after the freeze, each with a failing test as its written
  reason (design review, section 4). A packet could take its slot 42.55 ns
  after a hand-over toggle, while the host list may take the slot index up
  to 48.5 ns after it; the sequencer now takes no slot within six core edges
  of a hand-over (59.6 ns). A ring reset that reached the ring node just
  before the core edge with the configuration acknowledge high changed the
  held configuration under the core's copy; the ring node now keeps it over
  a ring reset. `make crossing-benches` (in CI) covers both with the
  toggles at the crossing bound and the synchronizers resolving late: the
  slot bench and the configuration bench failed on the frozen RTL and pass
  now, and `make trace-compare` still reports all nine cases identical.
  Both changes have been through synthesis, placement, the tree and
  global route (run 14), but not through routing or sign-off.
- The changed cones of the change order hold 2,686 cells (3.9%), over 2%,
  although the patch on the base adds only 640 (0.92%); the run record of
  the ECO dry run explains why any change of the tie rule gives such cones.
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
