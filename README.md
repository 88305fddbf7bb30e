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

![layout of run 10](runs/layout.png)

## Targets and results

The design is not signed off. The last sign-off run is that of run 10,
the third full pass of the frozen RTL on the outline for 54%, with the
supply grid in one piece, the gated clock groups balanced and timing
repair on the congested global route (`runs/10_grid_balance_repair.rst`).
Its closure stage, the timing repair on the routed database, repaired
setup from -2.65 ns to -0.57 ns and cleared hold in its own extraction
and its detailed route reached two violations, but its antenna round
stopped (DRT-0352), so `signoff run signoff/coded_analyzer.toml` was run
on the final database before that stage, with
`-D closure=build/flow/results/ihp-sg13g2/coded_analyzer/base`, at commit
70f40eb (later commits change only the closure stage and the records),
both modes, beside the project's checks on the same database. Its ir
group stopped on a feed point from run 9's floorplan, on the TopMetal1
strap of a row piece that run 10's floorplan dropped; with the feed points
written again from run 10's floorplan (`make power-sources`) the group
passed in a run of its own. Every miss stands in `signoff/pending`. The
table gives each target with the figure measured and where it was
measured.

Run 11 (`runs/11_clock_taps.rst`) feeds the clock tree's late subtrees
from taps nearer their root. The flow of this revision is run 11's; its
clock tree and global route are built and its detailed route was running
when this revision was committed.

| Target | Required | Measured | Where |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C | 8.51 ns (117.5 MHz) | setup -2.65 ns (323 endpoints), worst through the sequencer's port 0 record mux; -0.57 ns (51) after the closure stage's repair, in its own extraction | run 10, sign-off (slack); closure stage log |
| Hold, fast and slow corners | 0 ns | -0.16 ns slow (2 endpoints), -0.29 ns fast (23), mostly scan data inputs | run 10, sign-off (slack) |
| Recovery and removal | 0 ns | recovery -0.89 ns (368) from the core reset synchronizer; removal passes | run 10, sign-off (slack) |
| Sync strobe after the completing sample | at most 12 cycles | 11 cycles | `make bench`, every run |
| Analysis of an S=8 packet with four candidates | 1,000 cycles plus 24 a byte | 461 cycles over 24 per byte at most (259 in the workload run) | `make bench` |
| Bench runs | all pass | 14 of 14 items | `make bench`; run 10, sign-off (bench) |
| Bench on the synthesized and final netlists | all pass | 18 of 18 | run 10, sign-off (gatesim) |
| Equivalence of final and synthesized netlists | proved | proved (6 of 6) | run 10, sign-off (equiv) |
| Clock-domain crossings | every one listed with its scheme | 13 of 13 items pass | run 10, sign-off (crossings) |
| Coverage of lines and branches | 90% | 98.4% and 97.9% | `make bench` |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20; three of the four survivors proved equivalent | `make mutants`, `make mutant-proofs` |
| Output trace against the cycle reference | identical | identical on all nine cases | `make trace-compare`, run 10 |
| No control output unknown after reset | none | none | `make four-state` |
| Cells | about 33,000 planned; lock 66,000 | 69,241 synthesized without buffers; 1.739 mm2 of cells in run 10 with the tree, repair and spares | run 10 |
| Utilization over the notched core | 54% | 55.4% (3,568 x 2,230 um) | run 10, floorplan check of the final database |
| Global route overflow | none | 247 with Metal2 and Metal3 adjustments of 0.50 and 0.40 (916 in run 9, 6,788 in run 7); 230 in run 11 | run 10, run 11 |
| Routing violations | none | 0 after 20 iterations and an antenna round (500 in run 9); 21 antenna nets | run 10 |
| Supply grid | every supply pin connected | passes (8 of 8) | run 10, sign-off (grid) |
| Clock trees | clock pin slew at most 150 ps; port registers within the window | slew passes; 11 port registers of port 1's bank control 1.51 ns from the mean in the shift mode (limit 1.5 ns); the project's report: register skew 2.27 ns, port 1 sample registers up to 0.400 ns from the mean against 0.3 ns | run 10, sign-off (clocks), `make clock-report` |
| Slew, capacitance and fanout | the kit's and the macros' limits | 21 slew misses (worst 3.3 ns, 1.41 ns at a bank data pin against 0.60 ns) and 87 capacitance misses (worst 503 fF) at the slow corner | run 10, sign-off (electrical) |
| Scan chains | all shift | all ten chains shift on the final netlist | run 10, `make scan-shift` |
| Spare flip-flops on clock leaves | fanout at most 8, on the chains | pass (24 spare flip-flops) | run 10, `make spare_report` |
| Hand-off LEF with the notch free | no shape in the notch | passes | run 10, `make handoff` |
| No TopMetal2 shape | none | none | run 10, `make handoff` |
| ECO within 2% of the instances | 1,384 cells | 640 cells added by the patch (0.92%); 2,686 in changed cones | `make eco-dry-run`, `runs/eco_dry_run.rst` |
| LVS | clean | clean (the kit's SRAMs as black boxes) | run 10, sign-off (lvs) |
| Routing rules, antennas | clean | routing passes; 21 antenna nets (worst cumulative ratio 757, at most 200) | run 10, sign-off (routing, antenna) |
| Static drop per rail | 3% | VSS 0.108% (1.3 mV), VDD 0.202% (2.43 mV) | run 10, sign-off (ir) with the feed points of run 10's floorplan |
| Power | computed | passes (5 of 5) | run 10, sign-off (power) |
| DRC | clean, no waiver | not ended when this revision was committed (three of seven decks ended, with no item); run 7: spacing misses from its routing, 19 NW.b1 beside a record buffer, 3 TV1.b | run 10, sign-off (drc) |

## RTL freeze

The RTL is frozen at commit 390d17a, which took the tie rule of the
add-compare-select from a kit tie cell (ECO dry run, `runs/eco_dry_run.rst`).
Later RTL changes need a reason from a report, a review or a failing test.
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
| `make ci` | the test command: model self-check, four-state check, bench and coverage, mutant proofs, mutants, and the flow through global placement and legalization with the early sign-off and the floorplan check |
| `make signoff` | the level from a clean checkout to GDS, `signoff run signoff/coded_analyzer.toml`, then the project's checks below; it takes hours and runs outside CI |
| `make cases` | writes the bench's stimulus and expected results to `build/cases/` |
| `make bench`, `make mutants` | `signoff run` of the lock, design, bench and coverage checks, and of the mutants |
| `make mutant-proofs` | equivalence proofs of the mutant survivors that no port shows, each unit against its mutant |
| `make trace-compare` | output traces of the cycle reference against the current RTL |
| `make synth floorplan place cts grt route final` | the flow stages; each stage runs again only when the content of its inputs changes |
| `make closure` | timing repair on the final database: extraction at both corners, repair of slew, setup and hold, placement of the new and resized cells, routing of the changed nets, then the final report and GDS of the `closure` variant; sign-off and the hand-off views read the final stage's database until one pass of this stage has ended (`SIGNED_RESULTS` in `flow/flow.mk`) |
| `make check_floorplan`, `make check_floorplan_final` | the placed or final design against the floorplan and scan targets, with utilization over the notched core and the outline at 54% |
| `make four-state` | no control output unknown after reset, in Icarus |
| `make scan-shift` | a pattern shifted through every scan chain of the final netlist in Verilator |
| `make clock-report` | arrival, skew, slew and tree fanout of every clock, and the port registers' distance from the mean, at each corner and mode |
| `make handoff` | hand-off views in `build/handoff/` (GDS, LEF, Liberty and SPEF per corner, netlists, SDC), then the hand-off LEF check (notch free on every layer, sample pins reachable from the notch) and the check that no TopMetal2 shape is drawn |
| `make spare_report` | each spare flip-flop's clock leaf, its fanout, scan neighbours and tied inputs |
| `make eco-dry-run` | synthesizes the change order's RTL from `eco/` and counts its cells against 2% of the base instances |
| `make power-sources` | the static drop analysis's feed points, where the chip's TopMetal2 rails cross the TopMetal1 straps |
| `make trace-compare-fault`, `make mutant-proofs-fault`, `make check_floorplan_faults`, `make four-state-fault`, `make scan-shift-fault`, `make clock-report-fault`, `make check_handoff_lef_fault`, `make check_topmetal2_fault`, `make spare_report_fault`, `make eco-dry-run-fault` | each project check shown rejecting a planted fault |

`build/` is best a link to a folder outside the checkout, such as
`/var/cache/coded_analyzer/build`.

## Open items

- Run 10 is not clean (table above). Its sign-off ran on the final
  database before the closure stage: setup -2.65 ns over 323 endpoints,
  the worst through the sequencer's port 0 record mux, whose context
  registers are spread over most of the block's width; recovery -0.89 ns
  from the core reset synchronizer to 368 registers, which the flow does
  not repair; hold -0.29 ns on 23 endpoints at the fast corner.
- The closure stage (`make closure`) repairs the routed database in its
  own extraction, which read the same figures as sign-off on run 9. On run
  10 it reached -0.57 ns of setup (51 endpoints) and no hold miss before
  routing, and its detailed route ended with two violations; its antenna
  round then stopped on DRT-0352, because repair_antennas had marked the
  guides of the diode nets congested on the session's congested global
  route. The antenna rounds and the filler now run in a session of their
  own (`eco_finish.tcl`), which has not run yet. The stage removes every
  signal wire and routes again on the old guides, since the detailed
  router would not keep its own wires (run record 10), so one pass takes
  about three hours.
- 21 nets break the antenna rule after the detailed route's one antenna
  round, the worst a hold buffer's input on Metal2 at a cumulative ratio
  of 757.
- The clock trees come from the flow's builder with the project's
  settings, repeaters, gated-group balancing and bank clock matching. In
  run 10 about 200 registers of port 1's writer and bank control arrive up
  to 1.2 ns after the free registers' mean, which fails the shift mode's
  port window by 0.01 ns and makes most of the hold repair. Run 11 feeds
  such subtrees from taps nearer their root: the spread of the core
  clock's registers fell from 1.62 ns to 0.82 ns after the tree, but its
  global route ended at -2.04 ns of setup against run 10's -0.96 ns (a
  fresh route of its database read -0.81 ns). Its worst path runs through
  three hold delay cells (2.15 ns) that hold repair put on the carry path
  of port 0's power sum, whose registers arrive 0.43 ns apart.
- repair_timing at global route takes 77 to 93 minutes, most of it hold
  repair on scan data inputs between registers of different clock leaves.
- Two hazards of the clock-domain crossings were found by reading the RTL
  and are not covered by a test. After a hand-over toggle the sequencer can
  change the slot index 42.55 ns later at the earliest, while the host's
  list may load it up to about 40 ns plus the toggle's path delay (at most
  8.51 ns) after the toggle. A ring reset that lands on the one core edge
  where the configuration acknowledge is high can leave an idle port's
  configuration copy with a mix of old and reset values until the next
  transfer.
- The changed cones of the change order hold 2,686 cells (3.9%), over 2%,
  although the patch on the base adds only 640 (0.92%); the run record of
  the ECO dry run explains why any change of the tie rule gives such cones.
- The mutants check leaves four survivors (29 of 30 and 17 of 20 caught).
  Three are proved equivalent to their original unit by `make
  mutant-proofs`, which writes each mutant back into a copy of its unit and
  proves a miter of the two by k-induction on smtbmc with z3, in about two
  minutes on two threads: `phase_select.sv:105` (bit 8 of `distance_next`
  stuck at 1), `reencoder.sv:170` (`step[0]` cleared at S=2, where no output
  reads `step`) and `reencoder.sv:130` (`state == STREAM` stuck at 1). The
  re-encoder miters model the clock gate as built. They assume that no start
  comes while the re-encoder runs and, for the stream mutant, that from
  start to done the trace reader presents only the beats of the re-encoder's
  own stream and holds each one until it is taken. `make
  mutant-proofs-fault` shows each miter finding a differing output of a
  non-equivalent change at the same line. The fourth survivor,
  `release_sender.sv:61`, is not equivalent. It inverts bit 1 of the release
  hold count in every cycle without a toggle, so the hold lasts 7 host
  cycles instead of 5 and an idle count cycles through 0, 2 and 3, which
  delays even a lone release by up to two host cycles. The ports show this
  only in when the core learns of a release, and so in which free slot it
  writes next, which the interface datasheet (section 4.2) leaves open. It
  has neither a test nor a proof.
- The measured size is about twice the planned 33,000 cells; the locked
  limits plan 66,000, which the synthesized count stays within (1.5 times
  is allowed).
- Bursts need at least three samples after a packet's last symbol
  (interface datasheet, section 2).
