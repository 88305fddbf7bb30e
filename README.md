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

![run 27's trim database, standard cells coloured by unit](runs/27_layout.png)

The picture shows run 27's trim stage database, which sign-off reads, on
the edges floorplan, with the standard cells coloured by unit and the SRAM
macros outlined. Its worst setup path (`runs/27_worst_path.png`: port 1's
trace bank 4 to the far bank multiplexer's capture register) and run 19's
global route congestion (`runs/19_congestion.png`) lie beside the run
records. `make pictures` draws all three from the build, and `make
signoff` runs it.

## Targets and results

This commit's RTL holds five mends of defects found after release 1.0,
the candidate window at the peak of M and the centred timing error (see
RTL freeze). Both of its revisions are signed off, and are release 1.1
(see Release 1.1). The base revision is run 27, `make trim` of this
commit's stage inputs, and its whole sign-off run gave SIGNOFF PASS with
29 groups passed (`runs/27_signoff.txt`). The ECO revision is `make
eco-trim` on that database, and its whole sign-off run gave SIGNOFF PASS
with 30 groups passed (`runs/27_eco_signoff.txt`). Both are recorded in
`runs/27_timing_error_run.rst`. The project's clock report stays open
(Open items).

| Target | Required | Base (run 27) | ECO revision (run 27) | Where |
|---|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C | 8.51 ns (117.5 MHz) | setup +0.037 ns (worst: port 1's trace bank 4 to the far multiplexer's capture register) | setup +0.044 ns (worst: port 1's trace bank 4 to the far multiplexer's capture register) | sign-off (slack) |
| Hold, fast and slow corners | 0 ns | met at every corner (worst +0.031 ns, fast: port 0's trace bank 3 address) | met at every corner (worst +0.031 ns, fast: port 0's trace bank 3 address) | sign-off (slack) |
| Recovery and removal | 0 ns | pass | pass | sign-off (slack) |
| Shift mode | 50 ns scan clock | setup +29.25 ns, hold +0.031 ns | setup +29.24 ns, hold +0.031 ns | sign-off (slack) |
| Sync strobe after the completing sample | at most 12 cycles | 11 cycles | 11 cycles | `make bench`, sign-off (bench) |
| Analysis of an S=8 packet with four candidates | 1,000 cycles plus 24 a byte | 581 cycles over 24 a byte at most (retries run, whose packets fail candidates before the one that passes); 259 in the workload run | the same (retries and workload runs of the ECO bench) | `make bench`, `make eco-bench` |
| Bench runs | all pass | 17 of 17 items, twelve runs | 17 of 17 items, against the model with the change order | sign-off (bench) |
| Bench on the synthesized and final netlists | all pass | 24 of 24 | 24 of 24 | sign-off (gatesim) |
| Equivalence of final and synthesized netlists | proved | proved (6 of 6) | proved (6 of 6), the spare flops under their registers' names | sign-off (equiv) |
| Final netlist against the RTL | proved | proved (7 of 7; 10 of 43,794 compare points rest on 20,000 random cycles, the re-encoders' restructured multipliers, as the command notes) | proved against the patched RTL (7 of 7; 10 of 43,833 compare points rest on 20,000 random cycles, the re-encoders' restructured multipliers, as the command notes) | sign-off (rtl) |
| Clock-domain crossings | every one listed with its scheme | 13 of 13 items pass | 13 of 13 items pass | sign-off (crossings) |
| Coverage of lines and branches | 90% | passes (3 of 3) | passes (3 of 3) | `make bench`, sign-off (coverage) |
| Mutants | 26 of 30, 14 of 20 control | passes (2 of 2): 29 of 30 and 18 of 20 (run 27); `ring_node.sv:210` survives the bench and is caught by the configuration crossing bench, and the two re-encoder survivors are equivalent (Verification Plan, section 4) | passes (2 of 2) on the patched RTL, the same three survivors | sign-off (mutants); `make mutant-proofs` |
| Output trace against the cycle reference | identical | each difference is a listed change (the threshold's reset value, record word 4, the candidate window, the centred timing error in bursts, noise and preamble_noise) or follows a reset (ten of twelve cases change; ties and workload are identical) | every difference from the base is record word 15 or a decision at a tie (noise, retries, ties) | `make trace-compare`, `make eco-trace-compare` |
| No control output unknown after reset | none | none | \- | `make four-state` |
| Cells | about 33,000 planned; lock 66,000 | 73,786 logic cells after synthesis, buffers and ties aside (the size group passes); 1.733 mm2 of cells with the tree, repair and spares | 74,767 logic cells after synthesis, buffers and ties aside (the size group passes); 1.740 mm2 of cells | sign-off (size) |
| ECO within 2% of the instances | 2% | \- | 1,310 cells added, removed, resized or renamed (1.37% of the base's cells), none moved without a change of type; 746 untouched nets rewired | `make eco-trim`, `runs/27_timing_error_run.rst` |
| Frozen base under the ECO | clock tree and untouched placement kept | \- | passes (6 of 6), the frozen table of the ECO trim stage listing each exception with its reason | sign-off (frozen) |
| Utilization over the notched core | 54% | 55.3% (3,568 x 2,230 um) | \- | `make check_floorplan_final` |
| Global route overflow | none | none, 7.84 m of wire | \- | run 27 |
| Routing violations | none | none; the routing group passes | none; the routing group passes | sign-off (routing) |
| Supply grid | every supply pin connected | passes (7 of 7) | passes (7 of 7) | sign-off (grid) |
| Clock trees | clock pin slew at most 150 ps; port registers within the window; on the routed database, core registers within 0.30 ns and each gate's group within 0.10 ns of its clock's free registers | sign-off's clocks group passes (22 of 22); the project's report on the trim stage's extraction reads core registers 4.144 to 4.787 ns (0.643 ns, over 0.30: open) and seven gate groups 0.105 to 0.143 ns from the free registers (over 0.10: open), port registers inside their windows; the fast corner and the shift mode pass | tree unchanged (the frozen clock tree passes); clocks group passes (22 of 22) | sign-off (clocks), `make clock-report` |
| Slew, capacitance and fanout | the kit's and the macros' limits | none over (19 of 19) | none over (19 of 19) | sign-off (electrical) |
| Scan chains | all shift | all ten chains shift | all ten chains shift | `make scan-shift`, `make eco-trim-scan-shift` |
| Spare flip-flops on clock leaves | fanout at most 8, on the chains | pass (24) | 18 of the 24 hold the new registers | `make spare_report` |
| Hand-off views: LEF with the notch free, no TopMetal2 shape, each timing view at its own corner | pass | pass (run 27) | pass (run 27's ECO trim) | `make handoff_views HANDOFF_REVISION=base` and `eco` |
| LVS | clean | clean (11 of 11) | clean (11 of 11) | sign-off (lvs) |
| Antennas | clean | none over the ratio | none over the ratio | sign-off (antenna) |
| Static drop per rail | 3% | passes; VDD 1.41 mV (0.12%), VSS 1.09 mV (0.09%) | passes; VDD 1.41 mV (0.12%), VSS 1.09 mV (0.09%) | sign-off (ir) |
| Power | computed | passes (5 of 5); 118.67 mW | passes (5 of 5); 118.71 mW | sign-off (power) |
| DRC | clean, no waiver | clean: the drc group passes (3 of 3); the command notes that it did not check density and that the SRAM macros are black boxes | clean: the drc group passes (3 of 3), with the same notes | sign-off (drc) |

## Release 1.1

Release 1.1 is commit 5ac30e7. Both signed databases of run 27 are built
from its files, and each passed a whole run of the sign-off command:

| Revision | Database | Stage runs | Sign-off run | Verdict |
|---|---|---|---|---|
| Base | run 27's trim database | `make trim`, synthesis to the trim stage, at c0a5e22 and again at 5ac30e7 with every stage key the same | whole, `-j 5 --record` at c0a5e22 | SIGNOFF PASS, 29 passed |
| ECO | `make eco-trim` on run 27's trim database | the ECO and ECO trim stages at 5ac30e7 | whole, `-j 12 --record` at 5ac30e7 | SIGNOFF PASS, 30 passed |

Between c0a5e22 and 5ac30e7 only documents, run records and the ECO's
frozen table changed; `make eco-trim-frozen` writes that table from the
ECO trim stage's count, and wrote it again unchanged on the database that
was signed off. The base sign-off configuration is the same at both
commits. At 5ac30e7 every stage key of both revisions matches the stamp
of the database that it built (`make -n trim` and `make -n eco-trim`
have nothing to do), so the committed files are those stages' inputs.
Later commits add records and documents and change no stage input.

The release was not made by one `make signoff` from a clean checkout, as
the release target asks: the base was built and signed off on one
machine and built again on another, where the ECO revision was built and
signed off. The project's clock report is open (the `clock-report` row of
`signoff/pending`). Its other checks pass: on run 27's databases
check_floorplan_final, scan-shift, spare_report, the hand-off views of
both revisions and eco-trim-scan-shift, and on the RTL of 53f8e30
four-state, trace-compare and eco-trace-compare.

Release 1.0 is commit f9441e7, with run 23's databases
(`runs/23_signoff.txt`, `runs/23_eco_signoff.txt`). It has the five
defects that the RTL freeze section lists, and the sync threshold that
the candidate window replaced. Run 24b's clock step on the extraction
(`flow/scripts/clock_extracted.tcl`, outside the build and CI) runs at
b1a59f7 on run 23's trim database (`runs/24_clock_extraction.rst`); run
27 does not need it.

## RTL freeze

The RTL is frozen at commit 390d17a, which took the tie rule of the
add-compare-select from a kit tie cell (ECO dry run, `runs/eco_dry_run.rst`).
Later RTL changes need a reason from a report, a review or a failing test.
Two were made before release 1.0, in the sequencer and the ring node, each
for a crossing hazard that a unit bench showed failing (design review,
section 4). Five defects found after release 1.0 are mended, each with a test that
fails on release 1.0's RTL or change order:

| Defect | Mend | Test |
|---|---|---|
| A record finished while the host side is in reset never reached the host | the hand-over waits while the core sees the host reset, and a hand-over made within ten core edges before the sequencer first samples the reset is sent again afterwards, which at the pins is a record whose `status_done` came up to five core cycles before `host_rst_n` fell, four where the synchronizer resolves late (`sequencer.sv`, `port_context.sv`) | `resets` run: 30 host resets beginning 2 to 60 cycles before a hand-over; `reset_crossing_tb`: 54 host resets 0 to 14 edges after one |
| A peer domain's reset reached registers between their clock edges (the slot decision, the host lists and port B, the configuration copy, the ring node's request and counts) | each peer reset passes a two-stage synchronizer of the receiving clock and clears the handshake synchronously; each toggle restarts only with the reset of the domain that receives it where the other side could see it move (`coded_analyzer.sv`, `sequencer.sv`, `host_bridge.sv`, `slot_list.sv`, `release_sender.sv`, `config_copy.sv`, `ring_node.sv`) | `reset_crossing_tb`: every watched signal moves only at its own clock's edges under 266 resets at swept offsets |
| A clean packet after receiver noise could sync at preamble repeat 6 and lose the address in the reset configuration, and no single reset value of `SYNC_THRESHOLD` also found legal transmitters at modulation index 0.45 and 140 to 150 kHz | the four candidates follow the peak of M over the positions n* + 64k after the sync (window b to b + 3, b given in record word 4), the symbol phase is taken again at each new peak, the timing error is measured from the mean moving sum of the last preamble repeat, and the reset value of `SYNC_THRESHOLD` is 540, with both margins derived in the Block Specification, section 5.2 (`phase_select.sv`, `candidate_rank.sv`, `capture_control.sv`, `correlator.sv`, `symbol_timing.sv`, `window_history.sv`, `moving_sum.sv`, `front_end.sv`, `analyzer_port.sv`, `analyzer_pkg.sv`) | `preamble_noise` run: weak preambles at index 0.45 and 140 to 150 kHz, 32 packets after noise and eight S=2 packets at 120 to 150 kHz that the error on \|m\| alone loses, in the reset configuration; `make capture-bench` |
| Record word 4 gave q = 0 for ranks without a candidate | the ranks take the ranking's missing q values in increasing order (`port_context.sv`) | `bursts` run: bursts with one, two and three candidates |
| At traceback depths of 28 and more, the change order's tie count missed the closing comparison of block 2's last pair and, where the decoder ran on, took pairs past the block's end | the count is taken at each possible end of block 2 with its closing comparison (`eco/change_order.patch`) | `make eco-decoder-depths`: the patched decoder at depths 24 and 48 |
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
| `make ci` | the test command: model self-check, four-state check, crossing benches, the correlator's unit bench, the patched decoder at two traceback depths, bench and coverage, mutant proofs, mutants, and the flow through global placement and legalization with the early sign-off and the floorplan check |
| `make signoff` | both revisions from a clean checkout to GDS (the ECO revision by `make eco-trim` on the base's routed database), `signoff run` of `signoff/coded_analyzer.toml` and of `signoff/coded_analyzer_eco.toml` side by side on 7 threads each, and the project's checks beside them; it takes hours and runs outside CI |
| `make cases` | writes the bench's stimulus and expected results to `build/cases/` |
| `make bench`, `make mutants` | `signoff run` of the lock, design, bench and coverage checks, and of the mutants |
| `make mutant-proofs` | equivalence proofs of the mutant survivors that no port shows, each unit against its mutant |
| `make trace-compare` | output traces of the cycle reference against the current RTL, after the functional changes since the reference have been applied to it one by one (one-line changes, and the candidate window and the centred timing error as the patches `tb/trace/candidate_window.patch` and `tb/trace/timing_centre.patch`, written by `scripts/trace_step_patch.sh`); each case names the change at which its trace first differs, and any other difference must follow a reset |
| `make crossing-benches` | unit benches of the hand-over, release and configuration crossings with the toggles at the crossing bound and the synchronizers on time and late, of each reset against the other domains' clocks, and of the host reset's resend window at the pins |
| `make capture-bench` | unit bench of the front end and the correlator against its own cycle model: sync, phase, the candidate window at the peak of M, the retime of the symbol phase, the centred timing error at large carrier offsets and across a change of `FREQ_SHIFT`, the trace symbols and the time of `cand_valid` |
| `make synth floorplan place cts grt route final` | the flow stages (then `closure` and `trim`); each stage runs again only when the content of its inputs, or its thread count, changes, and adds its wall time to `build/flow/stage_times.txt`; `FLOORPLAN_VARIANT=rows` builds the earlier macro arrangement |
| `make pictures` | the final layout with its cells coloured by unit, the global route congestion map and the worst setup path of the final database, as PNG files |
| `make closure` | timing repair on the routed database: extraction at both corners, outlying core clock leaves moved onto nearer nets of their group, repair of slew, setup and hold, a buffer at each pin that the extraction still finds over its slew or capacitance limit, legalization of the new and resized cells around the others, global and detailed routing of the changed nets alone (`flow/scripts/eco_route.tcl`; the detailed router keeps the other nets' wires unless a violation involves them), antenna round and fill, then a round on the stage's extraction of the result (the same buffers, setup and hold repair, and a route of the changed nets if any; `flow/scripts/eco_limits_round.tcl`; run 22 is the first run with it), a count of moved cells and changed wires against the routed database (`6_0_eco_changes.rpt`), then the final report and GDS of the `closure` variant; run 22's took 105.9 min on 10 threads |
| `make trim` | on the closure database's own extraction, a buffer beside each pin still over its slew or capacitance limit, a buffer for the loads farthest from each driver over the library's fanout of 8, a buffer beside each macro output whose wire at sign-off's 1.12 times would bring it within 5% of its limit (`flow/scripts/trim_limits.tcl`, from run 27 on), and a buffer beside each slow driver of a long net on the setup paths within 0.15 ns (a gate that takes at least 0.30 ns into at least 25 fF; `flow/scripts/trim_paths.tcl`), hold repair, legalization of the new cells around the locked others, a route of the changed nets alone, antenna rounds and fill, the count of moved cells against the closure database (`7_0_trim_changes.rpt`), then the final report and GDS of the `trim` variant, whose database sign-off, the project's checks, the ECO stage and the hand-off views read (`SIGNED_RESULTS` in `flow/flow.mk`); run 23's took 36.9 min on 10 threads (`runs/23_trim.rst`) |
| `make check_floorplan`, `make check_floorplan_final` | the placed or final design against the floorplan and scan targets, with utilization over the notched core and the outline at 54% |
| `make four-state` | no control output unknown after reset, in Icarus |
| `make scan-shift` | a pattern shifted through every scan chain of the final netlist in Verilator |
| `make rc-compare` | the estimator's wire parasitics against the signed database's extraction, net by net, and per-layer values fitted to the extraction (`build/rc_compare/fit.txt`) |
| `make clock-report` | arrival, skew, slew and tree fanout of every clock, and the port registers' distance from the mean, at each corner and mode, on the signed database's extraction; in shift mode the scan enable's slack against its own input budget |
| `make handoff` | hand-off views of each revision in `build/handoff/base` and `build/handoff/eco` (GDS, LEF, Liberty and SPEF at the slow, typical and fast corners each in a session of its own, netlists with and without supply pins, SDC of both modes), then the hand-off LEF check (notch free on every layer, sample pins reachable from the notch), the check that no TopMetal2 shape is drawn and the check that each timing view carries its own corner; `make handoff_views HANDOFF_REVISION=base` or `eco` builds one (`doc/integration.rst`) |
| `make spare_report` | each spare flip-flop's clock leaf, its fanout, scan neighbours and tied inputs |
| `make eco-dry-run` | synthesizes the change order's RTL from `eco/` and counts its cells against 2% of the base instances |
| `make eco` | the ECO revision on the signed routed database: the patched RTL synthesized, its changed cones patched into a copy of the base database on spare cells and new cells beside them, the new registers on spare flops already on the decoders' clock leaves and chains, only the changed nets routed, then a round on the stage's extraction (a buffer at each pin over its limit, slew and capacitance repair with 10% margins, setup repair by sizing and pin swaps, hold repair, no base buffer removed and the clock tree held; `flow/scripts/eco_timing_round.tcl`) and a route of its changed nets, then the count of added, removed, resized and moved cells against 2% (`eco/README.rst`, section 5); the exchanged tie-rule cells take the RTL's instance names; `ECO_START` names another base |
| `make eco-trim` | the ECO stage, then on its routed revision and its own extraction the base cells that the stage moved put back in their places (`flow/scripts/eco_restore.py`; hold repair legalizes its buffers over the whole design), a buffer beside each pin over its limit, the fanout and macro output buffers, and a buffer beside each slow driver of a long net on a setup path within 0.15 ns (as the base's trim stage), hold repair with the other cells locked, a route of the changed nets alone, and the count against the base with no cell moved without a change of type; sign-off, `make eco-trim-scan-shift` and the ECO hand-off views read its database; run 27's took 1,129 s on 10 threads |
| `make eco-decoder-depths` | the patched decoder's unit bench at traceback depths 24 and 48, with the tie count compared against the bench's own reference |
| `make eco-bench`, `make eco-gate-bench` | the bench on the patched RTL, and on an ECO netlist (`ECO_GATE_NETLIST`), against the model with the change order |
| `make eco-trace-compare` | the output traces of both revisions over every case, each difference shown to be a record word 15 value or a decision at a tie |
| `make eco-trim-scan-shift`, `make eco-trim-frozen` | the scan shift on the ECO trim stage's database, and the frozen table of the sign-off configuration from that stage's count (`make eco-scan-shift` and `make eco-frozen` read the ECO stage's database alone) |
| `make path_causes` | the worst 20 setup paths of the core clock at the tree stage and on the signed database, each put down to the tree, wire detour, hold repair or logic depth |
| `make power-sources` | the static drop analysis's feed points, where the chip's TopMetal2 rails cross the TopMetal1 straps |
| `make trace-compare-fault`, `make mutant-proofs-fault`, `make check_floorplan_faults`, `make four-state-fault`, `make scan-shift-fault`, `make clock-report-fault`, `make check_handoff_lef_fault`, `make check_topmetal2_fault`, `make spare_report_fault`, `make eco-dry-run-fault`, `make closure_compare_faults`, `make eco-count-faults`, `make eco-trace-compare-fault`, `make handoff_faults` | each project check shown rejecting a planted fault |

`build/` is best a link to a folder outside the checkout, such as
`/var/cache/coded_analyzer/build`.

## Open items

- A change of `FREQ_SHIFT` within the 56 samples before a packet's phase
  sample n* makes the centre of the timing error a sum of symbols taken
  at two shifts (design review, section 7, row 8). No bench run places
  one there.
- The ECO revision's frozen table (`signoff/coded_analyzer_eco.frozen.toml`)
  is written from the ECO trim stage (`make eco-trim-frozen`); the
  generator's header still names `make eco-frozen`, whose copy from the
  ECO stage alone no longer serves.
- On the access address 0xFFFFFFFF a candidate one bit early can pass the
  address check and read S=2, and the analysis budget of the Block
  Specification, section 10.4 does not cover its decode; the bench's case
  at L = 0 took 391 cycles, and longer payloads were not measured.
- The core clock's registers spread over 0.643 ns against the 0.30 ns
  target, and seven gate groups lie 0.105 to 0.143 ns from the free
  registers against 0.10 ns (`make clock-report` on run 27's trim
  database and its extraction; run 26's read 0.522 ns and fourteen
  groups). The tree stage and the closure stage's
  leaf step balance the tree on estimated parasitics, whose group means
  lay up to 0.24 ns from the extraction's on run 23
  (`runs/24_clock_extraction.rst`). A clock step on the extraction
  (`flow/scripts/clock_extracted.tcl`, run 24b on run 23's database, at
  b1a59f7, outside the build and CI) took that database from 0.672 to
  0.511 ns with every gate group within 0.10 ns, but it was not signed off
  and is not part of the flow. Sign-off's own clocks group passes on both
  revisions. The row stays in `signoff/pending`.
- `make signoff` from a clean checkout has not been run. On the machine
  of run 27's third build, synthesis to the trim database took 8,263 s,
  the ECO and ECO trim stages 4,303 s with the ECO synthesis, and the
  ECO revision's whole sign-off run 67 minutes on twelve threads; the
  base's sign-off was not run there (on the machine of the second build
  it took 2 h 13 min on five threads beside other runs), so whether the
  command fits its 6.5-hour budget is not known. Run 27's databases were
  built stage by stage from committed files in one clone
  (`runs/27_timing_error_run.rst`). Run 24, `make signoff` from a fresh
  clone of ccd5182, reached release 1.0's final GDS with the same stage
  keys and byte-identical databases (`runs/24_clean_signoff.rst`).
- The base's closure took five passes (runs 19 to 23). The closure
  stage's repair sizes and swaps cells, and its estimate of the nets that
  it changes ran about 0.2 ns kinder than their routes in runs 20 to 22;
  the trim stage's buffers beside slow drivers of long nets read the same
  after their route as in the estimate (run 23).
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
- The changed cones of the change order hold 2,686 cells (3.9%) on
  release 1.0's RTL and 2,505 (3.5%) on this commit's, over 2%,
  although the patch on the base adds far fewer; the ECO stage's count
  from the databases is the one that stands (0.94% on run 11's).
- On release 1.0's RTL the mutants check caught 30 of 30 and 17 of 20;
  on this commit's RTL, whose reset handshakes and candidate window
  changed the draw, it catches 29 of 30 and 18 of 20 (run 27's base
  sign-off). The all draw's survivor (`ring_node.sv:210`, the ring node
  acknowledging at every ring edge) shows at no output within the
  specification's timing and is caught by the configuration crossing
  bench. The two control survivors are equivalent: `reencoder.sv:170`
  (`step[0]` cleared at S=2) and `reencoder.sv:130` (`state == STREAM`
  stuck at 1). The verification plan (section 4.3) gives the argument on
  the RTL for each, and `make mutant-proofs` proves the unit against each
  mutant by k-induction on smtbmc with z3, in about a minute on two
  threads, under the constraints that the plan lists. `make
  mutant-proofs-fault` shows each miter finding a differing output of a
  non-equivalent change at the same line. The sign-off command's own
  proof reaches no verdict on the two within its time, so it still counts
  them as survivors.
- The measured size is about twice the planned 33,000 cells; the locked
  limits plan 66,000, which the synthesized count stays within (1.5 times
  is allowed).
- In run 27's base Liberty views a few host port constraints rise from
  the slow to the fast corner (the hold of `host_rd_addr[0]`, 0.040 ns
  slow and 0.092 ns fast, and the holds of `host_rd_release`), and the
  reset ports' recovery constraints are well below run 23's. The timing
  view check compares only clock-to-output and insertion delay, and these
  arcs have not been examined (Integration Notes, sections 5.2 and 6).
- Bursts need at least three samples after a packet's last symbol
  (interface datasheet, section 2).
