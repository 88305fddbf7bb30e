# ==========================================================================
# Makefile
# Build, test and sign-off targets of the analyzer
# ==========================================================================

SIGNOFF_CONFIG := signoff/coded_analyzer.toml
PYTHON         := python3
CI_FLOW        := build/ci_flow
CI_RESULTS     := $(CI_FLOW)/results/ihp-sg13g2/coded_analyzer/base

include flow/flow.mk
include eco/eco.mk
include eco/eco_trim.mk
include flow/handoff.mk

.PHONY: cases model-test bench mutants mutant-proofs mutant-proofs-fault trace-compare trace-compare-fault \
        crossing-benches capture-bench ci ci-flow

# --------------------------------------------------------------------------
# Verification
# --------------------------------------------------------------------------

cases:
	$(PYTHON) scripts/make_cases.py

model-test:
	$(PYTHON) tests/test_model.py

bench: cases
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out build/signoff/bench

mutants: cases
	signoff run $(SIGNOFF_CONFIG) --only mutants -j 8 --out build/signoff/mutants

# equivalence proofs of the mutant survivors that no port shows
mutant-proofs:
	$(PYTHON) scripts/mutant_proofs.py

# each proof's miter must find the differing output of a planted fault
mutant-proofs-fault:
	$(PYTHON) scripts/mutant_proofs.py --fault

trace-compare: cases
	scripts/trace_compare.sh

# slot and configuration crossings at their worst delays, the release
# handshake's timing, and resets of one domain against the others' clocks
crossing-benches:
	scripts/crossing_benches.sh

# the front end and the correlator against the unit bench's own model
capture-bench:
	tb/unit/run_capture_tb.sh rtl build/capture_bench

# --------------------------------------------------------------------------
# Verification of the ECO revision
# --------------------------------------------------------------------------

ECO_SIGNOFF_CONFIG := signoff/coded_analyzer_eco.toml
ECO_GATE_NETLIST   ?= build/eco/flow/results/ihp-sg13g2/coded_analyzer/base/1_2_yosys.v
ECO_GATE_RUNS      ?= workload retries bursts overrun host ring timing resets noise ties preamble_noise

.PHONY: eco-cases eco-bench eco-trace-compare eco-trace-compare-fault eco-gate-bench eco-decoder-depths

eco-cases:
	$(PYTHON) scripts/make_cases.py --revision eco

# the same bench on the patched RTL, against the model's change order
eco-bench: eco-rtl eco-cases
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/eco_bench

# both revisions over every case; each difference must be record word 15
# or a decision at a tie
eco-trace-compare: eco-rtl cases eco-cases
	scripts/eco_trace_compare.sh

# the explanation must reject changed words, counts and strobes
eco-trace-compare-fault: eco-trace-compare
	scripts/eco_trace_compare_fault.sh

# the patched decoder's tie count at the shortest and longest traceback
# depths, which the top-level bench cannot set
eco-decoder-depths: eco-rtl
	tb/unit/run_decoder_tb.sh 24 60 1 eco $(ECO_RTL) $(ECO_WORK)/decoder_d24
	tb/unit/run_decoder_tb.sh 48 60 1 eco $(ECO_RTL) $(ECO_WORK)/decoder_d48

# gate level, on a netlist or database: make eco-gate-bench ECO_GATE_NETLIST=... ECO_GATE_RUNS=ties
eco-gate-bench: eco-cases
	scripts/eco_gate_bench.sh $(ECO_GATE_NETLIST) "$(ECO_GATE_RUNS)"

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

# the flow through global placement and legalization in its own folder,
# then the early sign-off and the floorplan check on that database. Global
# placement without its timing-driven mode and without repair keeps the run
# near twenty minutes; timing is judged on the placement of make place.
ci-flow:
	$(MAKE) FLOW_WORK=$(CI_FLOW) GPL_TIMING_DRIVEN=0 check_floorplan_legal
	cp $(CI_RESULTS)/3_legal.odb build/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early build/placed.odb --out build/signoff/early

ci: model-test four-state crossing-benches capture-bench eco-decoder-depths bench
	{ $(MAKE) mutant-proofs && $(MAKE) mutants; } > build/mutants.log 2>&1 & mutants=$$!; \
	$(MAKE) ci-flow; flow=$$?; \
	wait $$mutants; status=$$?; \
	cat build/mutants.log; \
	test $$flow -eq 0 && test $$status -eq 0

# the comparison itself must fail on a changed output
trace-compare-fault: cases
	scripts/trace_compare_fault.sh

# --------------------------------------------------------------------------
# Project checks
# --------------------------------------------------------------------------

FINAL_ODB = $(SIGNED_RESULTS)/6_final.odb
FINAL_GDS = $(SIGNED_RESULTS)/6_final.gds

.PHONY: four-state four-state-fault scan-shift scan-shift-fault power-sources \
        clock-report clock-report-fault rc-compare

# no control output unknown after reset, in a four-state simulation
four-state:
	scripts/four_state.sh

# the four-state check must reject an unreset flop
four-state-fault:
	scripts/four_state_fault.sh

# every chain shifts a pattern through, on the final netlist
scan-shift:
	scripts/scan_shift.sh $(FINAL_ODB)

# the shift check must reject a broken link and a tied scan enable
scan-shift-fault:
	scripts/scan_shift_fault.sh $(FLOW_RESULTS)/3_place.odb

# feed points of the static drop analysis, from the floorplan's straps
power-sources: $(FLOORPLAN_STAMP)
	SOURCES_DB=$(FLOW_RESULTS)/2_floorplan.odb SOURCES_OUT=signoff/power_sources.toml \
	  openroad -exit -no_init -no_splash flow/scripts/power_sources.tcl

# skew, insertion delay, slew and port registers of every clock tree, at
# each corner and mode, on the signed database's extraction
clock-report:
	scripts/clock_report.sh $(FINAL_ODB) $(SIGNED_SPEF)_slow.spef $(SIGNED_SPEF)_fast.spef

# the estimator's wire parasitics against the signed database's
# extraction, net by net, and per-layer values fitted to the extraction
RC_COMPARE = build/rc_compare
rc-compare:
	rm -rf $(RC_COMPARE)
	mkdir -p $(RC_COMPARE)
	RC_DB=$(abspath $(FINAL_ODB)) RC_SPEF=$(abspath $(SIGNED_SPEF))_slow.spef \
	  RC_CSV=$(CURDIR)/$(RC_COMPARE)/net_rc.csv \
	  $(ORFS) WORK_HOME=$(CURDIR)/$(RC_COMPARE)/work NUM_CORES=1 RUN_LOG_NAME_STEM=rc_compare \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/rc_compare.tcl run > $(RC_COMPARE)/rc_compare.log 2>&1 \
	  || { tail -5 $(RC_COMPARE)/rc_compare.log; exit 1; }
	$(PYTHON) scripts/rc_fit.py $(RC_COMPARE)/net_rc.csv $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	  | tee $(RC_COMPARE)/fit.txt

# the clock report must reject a register without a clock
clock-report-fault:
	scripts/clock_report_fault.sh $(FLOW_RESULTS)/4_cts.odb

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

# The project's own checks, each a target above, of both revisions. A
# failing one that signoff/pending lists under its name is open, not failed.
PROJECT_CHECKS = four-state trace-compare check_floorplan_final scan-shift \
                 clock-report handoff spare_report eco-trace-compare eco-trim-scan-shift

.PHONY: signoff

# both revisions from a clean checkout to GDS, the ECO stage on the base's
# routed database, the sign-off command on each side by side, the project's
# checks beside them, and the layout pictures; it takes hours and runs
# outside CI
SIGNOFF_CORES      = 7
ECO_SIGNOFF_CONFIG = signoff/coded_analyzer_eco.toml

signoff: cases $(SIGNED_STAMP) pictures
	$(MAKE) eco-trim eco-cases
	mkdir -p build/checks
	scripts/project_checks.sh $(PROJECT_CHECKS) > build/checks/summary.log 2>&1 & checks_pid=$$!; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) > build/checks/eco_signoff.log 2>&1 & eco_pid=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES); status=$$?; \
	wait $$eco_pid; eco=$$?; tail -n 60 build/checks/eco_signoff.log; \
	wait $$checks_pid; checks=$$?; cat build/checks/summary.log; \
	test $$status -eq 0 && test $$eco -eq 0 && test $$checks -eq 0
