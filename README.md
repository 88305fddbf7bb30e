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

![placed layout](runs/placed.png)

## Targets and results

The design is not signed off. This revision closes the first milestone:
the whole RTL at full size, its reference model and bench, the cycle
reference, and a placed trial netlist. Clock tree, routing, GDS and the full
`signoff` run come next. The table gives each target with the figure
measured so far and the run that measured it.

| Target | Required | Measured | Where |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C | 8.51 ns (117.5 MHz) | placed setup WNS +0.040 ns, TNS 0 | run 3, `runs/03_placement_final_rtl.rst` |
| Host and ring clocks | 10.0 ns, 40.0 ns | met after placement | run 3 |
| Hold, fast and slow corners | 0 ns | -0.651 ns placed, to be repaired after the clock tree | run 3 |
| Sync strobe after the completing sample | at most 12 cycles | 11 cycles | `signoff run --only bench`, every run |
| Analysis of an S=8 packet with four candidates | 1,000 cycles plus 24 a byte | 259 cycles over 24 per byte at most | bench, workload and retries runs |
| Bench runs | all pass | 9 of 9 pass | `make bench` |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 | `make mutants` |
| Cells | about 33,000 planned; lock 66,000 | 69,911 at depth 24, without buffers | run 3 (run 1: 70,911 at depth 32) |
| Utilization over the notched core | 54% | 54.2% placed (3,456 x 2,160 um) | run 3 |
| Outline | 1.6:1, notch 35% x 40% | 3,456 x 2,160 um, notch x > 2,246 um, y > 1,296 um | `flow/config.mk` |
| Static drop per rail | 3% | not measured yet | |
| Modes | func and shift | constraints in `flow/constraints/`; early sign-off passes | CI flow |
| Output trace against the cycle reference | identical | identical on all nine cases | `make trace-compare` |

Bench, mutant and trace figures are from the commits that follow the cycle
reference (`tb/trace/reference_commit`, 73d08d7), and run 3 placed that
commit's RTL.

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

- Clock trees, routing, GDS, the full `signoff` run in both modes, the scan
  shift simulation, the four-state Icarus run of the whole design, the
  hand-off LEF check and the spare flip-flop report belong to the next
  milestone and have not been run.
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
- The placed design meets setup with only 0.04 ns to spare (the
  correlator's offset sums, the re-encoder's sums and the add-compare-select
  loop); these are the first paths to watch after the clock tree.
