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

![layout of run 7](runs/layout.png)

## Targets and results

The design is not signed off. This revision holds the first full pass of
the frozen RTL: spare cells, clock trees, repair, routing, fill and GDS
(run 7, `runs/07_first_full_pass.rst`, built by `make final` at commit
8045848), with the sign-off command run on it by groups. The
layout, timing and netlist groups ran; drc, lvs, gatesim, power, ir, equiv
and frozen did not, for lack of time in this revision. Every miss seen stands
in `signoff/pending`. The table gives each target with the figure measured
and where it was measured.

| Target | Required | Measured | Where |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C | 8.51 ns (117.5 MHz) | setup -6.41 ns (563 endpoints), on nets routed around macro rows | run 7, `signoff run --only ...slack` |
| Hold, fast and slow corners | 0 ns | -0.97 ns (58 endpoints) | run 7 |
| Sync strobe after the completing sample | at most 12 cycles | 11 cycles | `make bench`, every run |
| Analysis of an S=8 packet with four candidates | 1,000 cycles plus 24 a byte | 461 cycles over 24 per byte at most (259 in the workload run) | `make bench` |
| Bench runs | all pass | 9 of 9 pass | `make bench` |
| Coverage of lines and branches | 90% | 98.4% and 97.9% | `make bench` |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 | `make mutants` |
| Output trace against the cycle reference | identical | identical on all nine cases | `make trace-compare` at 390d17a and later |
| No control output unknown after reset | none | none | `make four-state` |
| Cells | about 33,000 planned; lock 66,000 | 69,241 synthesized without buffers; 1.642 mm2 of cells in run 7 with the tree, repair and spares | run 7 |
| Utilization over the notched core | 54% | 57.6% (3,456 x 2,160 um) | run 7, `make check_floorplan_final` |
| Global route overflow | none | 6,788 (6,066 on Metal4) | run 7 |
| Routing violations | none | 20,785 after three iterations; 230 antenna nets | run 7 |
| Clock trees | skew and port registers within the window | register skew 1.49 ns at the slow corner; clock pin slew 157 ps at the typical corner on 3 pins (limit 150); port registers pass sign-off's window, not the project's 0.3 ns | run 7, `make clock-report` |
| Scan chains | all shift | not run: the final netlist names each spare tie cell and its net alike (fixed since); all ten chains shifted on the placed database | run 7, `make scan-shift` |
| Spare flip-flops on clock leaves | fanout at most 8, on the chains | 24 spare flops on leaves of 4 to 8, on the chains, data tied | run 7, `make spare_report` |
| Hand-off LEF with the notch free | no shape in the notch | passes | run 7, `make check_handoff_lef` |
| No TopMetal2 shape | none | none | run 7, `make check_topmetal2` |
| ECO within 2% of the instances | 1,384 cells | 640 cells added by the patch (0.92%); 2,686 in changed cones | `make eco-dry-run`, `runs/eco_dry_run.rst` |
| Static drop per rail, DRC, LVS, power, gate-level and equivalence checks | 3%, clean | not run in this revision (see the open items) | |

## RTL freeze

The RTL is frozen at commit 390d17a, which took the tie rule of the
add-compare-select from a kit tie cell (ECO dry run, `runs/eco_dry_run.rst`).
Later RTL changes need a reason from a report, a review or a failing test.
The full layout of run 7 fills 57.6% of the notched core of the present
outline (3,456 x 2,160 um). At 1.6:1, with the notch at 35% by 40%, 54% of
the notched core needs an outline of 3,568 x 2,230 um (bounding box 7.957 mm2, notched core 6.748 mm2). The floorplan has not moved
to it yet (see the open items).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface datasheet, verification plan, design review |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | top-level testbench, unit benches, output trace harness |
| `model/` | bit-exact reference model and packet generator (Python) |
| `tests/cases/` | definitions of the bench runs |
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
| `make ci` | the test command: model self-check, four-state check, bench and coverage, mutants, and the flow through global placement and legalization with the early sign-off and the floorplan check |
| `make signoff` | the level from a clean checkout to GDS, `signoff run signoff/coded_analyzer.toml`, then the project's checks below; it takes hours and runs outside CI |
| `make cases` | writes the bench's stimulus and expected results to `build/cases/` |
| `make bench`, `make mutants` | `signoff run` of the lock, design, bench and coverage checks, and of the mutants |
| `make trace-compare` | output traces of the cycle reference against the current RTL |
| `make synth floorplan place cts grt route final` | the flow stages; each stage runs again only when the content of its inputs changes |
| `make check_floorplan`, `make check_floorplan_final` | the placed or final design against the floorplan and scan targets, with utilization over the notched core and the outline at 54% |
| `make four-state` | no control output unknown after reset, in Icarus |
| `make scan-shift` | a pattern shifted through every scan chain of the final netlist in Verilator |
| `make clock-report` | arrival, skew, slew and tree fanout of every clock, and the port registers' distance from the mean, at each corner and mode |
| `make handoff` | hand-off views in `build/handoff/` (GDS, LEF, Liberty and SPEF per corner, netlists, SDC), then the hand-off LEF check (notch free on every layer, sample pins reachable from the notch) and the check that no TopMetal2 shape is drawn |
| `make spare_report` | each spare flip-flop's clock leaf, its fanout, scan neighbours and tied inputs |
| `make eco-dry-run` | synthesizes the change order's RTL from `eco/` and counts its cells against 2% of the base instances |
| `make power-sources` | the static drop analysis's feed points, where the chip's TopMetal2 rails cross the TopMetal1 straps |
| `make trace-compare-fault`, `make check_floorplan_faults`, `make four-state-fault`, `make scan-shift-fault`, `make clock-report-fault`, `make check_handoff_lef_fault`, `make check_topmetal2_fault`, `make spare_report_fault`, `make eco-dry-run-fault` | each project check shown rejecting a planted fault |

`build/` is best a link to a folder outside the checkout, such as
`/var/cache/coded_analyzer/build`.

## Open items

- The first full pass (run 7) is not clean: global placement puts parts of
  each port's decoder, far bank mux and bank write drivers on the side of a
  macro row away from the logic or pins they serve, and no layer crosses a
  macro row, so the global route overflows (6,788) and the detailed route
  ends with violations. Placement regions for those units made global
  placement diverge, or tore logic cones apart when applied after it (run
  6). Keeping each unit on its banks' pin side is the next floorplan work.
  Every miss of the sign-off run stands in `signoff/pending` with its
  figure.
- The outline for 54% is computed from the full layout but not yet moved
  into `flow/stages/floorplan.mk`: at that outline the legal global
  placement of CI fills 49.5%, outside the floorplan check's 54 +- 4%, so
  the check's target for the placement stage must be restated first.
- The clock tree comes from the flow's builder with the project's settings,
  repeaters and bank clock moves, not from a trunk of the project's own. Its
  core insertion delay is about 3.7 ns at the slow corner, and the clock
  report finds status and scan port registers up to 0.49 ns from the mean
  (run 7).
- The changed cones of the change order hold 2,686 cells (3.9%), over 2%,
  although the patch on the base adds only 640 (0.92%); the run record of
  the ECO dry run explains why any change of the tie rule gives such cones.
- Three mutant survivors are judged equivalent by reading, not by proof:
  `reencoder.sv:130` (`state == STREAM` stuck at 1: the read stream has no
  valid beat in the other states), `reencoder.sv:170` (`step` stuck: it acts
  only at S=2, where `step` is unused) and `phase_select.sv:105` (bit 8 of a
  distance that stays below 256). The fourth, `release_sender.sv:61`,
  stretches the host's release hold from 5 to 7 host cycles, which no port
  shows within the specification's timing.
- The measured size is about twice the planned 33,000 cells; the locked
  limits plan 66,000, which the synthesized count stays within (1.5 times
  is allowed).
- Bursts need at least three samples after a packet's last symbol
  (interface datasheet, section 2).
