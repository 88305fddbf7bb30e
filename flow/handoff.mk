# ==========================================================================
# handoff.mk
# Views for chip integration, and the spare flop report
# ==========================================================================

# Both revisions are handed off. Each one's views are written from its own
# final database into a folder of its own, and each OpenROAD session runs
# in the flow's environment through the ORFS run target.
HANDOFF_REVISIONS ?= base eco
HANDOFF_REVISION  ?= base

# final databases of the base and of the ECO stage, which runs in a flow
# folder of its own
HANDOFF_BASE_RESULTS ?= $(SIGNED_RESULTS)
HANDOFF_ECO_RESULTS  ?= build/eco/flow/results/ihp-sg13g2/coded_analyzer/eco

HANDOFF_RESULTS_base = $(HANDOFF_BASE_RESULTS)
HANDOFF_RESULTS_eco  = $(HANDOFF_ECO_RESULTS)

ifeq ($(filter $(HANDOFF_REVISION),$(HANDOFF_REVISIONS)),)
  $(error HANDOFF_REVISION is $(HANDOFF_REVISION), not one of $(HANDOFF_REVISIONS))
endif

HANDOFF_RESULTS = $(HANDOFF_RESULTS_$(HANDOFF_REVISION))
HANDOFF_DB      = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS     = $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_SDC     = $(HANDOFF_RESULTS)/6_final.sdc
HANDOFF_DIR     = build/handoff/$(HANDOFF_REVISION)
HANDOFF_WORK    = build/handoff_work/$(HANDOFF_REVISION)
HANDOFF_TIMES   = $(HANDOFF_DIR)/build_times.txt

PYTHON ?= python3

HANDOFF_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
               WORK_HOME=$(CURDIR)/$(HANDOFF_WORK) NUM_CORES=2

# wall time of one view, appended to the revision's list
handoff_time = /usr/bin/time -a -o $(HANDOFF_TIMES) -f "$(1) %e s"

HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES   = func shift

HANDOFF_NAME  = $(HANDOFF_DIR)/coded_analyzer
HANDOFF_VIEWS = $(HANDOFF_NAME).gds $(HANDOFF_NAME).lef \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(corner).lib $(HANDOFF_NAME)_$(corner).spef) \
                $(HANDOFF_NAME).v $(HANDOFF_NAME)_physical.v \
                $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_NAME)_$(mode).sdc)

# Sign-off extracts the slow corner with 12% more and the fast corner with
# 12% less capacitance than the kit's nominal rules, and the views do the
# same.
HANDOFF_CAPACITANCE_slow = 1.12
HANDOFF_CAPACITANCE_typ  = 1.00
HANDOFF_CAPACITANCE_fast = 0.88

.PHONY: handoff handoff_views handoff_faults check_handoff_lef check_handoff_lef_fault \
        check_topmetal2 check_topmetal2_fault check_timing_views check_timing_views_fault

# The views never start a flow: a revision whose final stage has not run
# fails here.
$(HANDOFF_DB) $(HANDOFF_GDS) $(HANDOFF_SDC):
	@echo "The $(HANDOFF_REVISION) revision has no $@: its final stage has not run."
	@exit 1

# every revision, each in a make of its own; one that fails does not stop
# the next
handoff:
	status=0; \
	for revision in $(HANDOFF_REVISIONS); do \
	  $(MAKE) --no-print-directory HANDOFF_REVISION=$$revision handoff_views || status=1; \
	done; \
	exit $$status

handoff_views: $(HANDOFF_VIEWS) check_handoff_lef check_topmetal2 check_timing_views
	@echo "$(HANDOFF_REVISION) revision's hand-off views in $(HANDOFF_DIR), from $(HANDOFF_RESULTS):"
	@ls -l $(HANDOFF_VIEWS)
	@cat $(HANDOFF_TIMES)

# every check of the views shown rejecting its fault, on every revision
handoff_faults:
	status=0; \
	for revision in $(HANDOFF_REVISIONS); do \
	  for fault in check_handoff_lef_fault check_topmetal2_fault check_timing_views_fault; do \
	    $(MAKE) --no-print-directory HANDOFF_REVISION=$$revision $$fault || status=1; \
	  done; \
	done; \
	exit $$status

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

$(HANDOFF_NAME).gds: $(HANDOFF_GDS)
	mkdir -p $(HANDOFF_DIR)
	$(call handoff_time,gds) cp $< $@

# --------------------------------------------------------------------------
# LEF abstract
# --------------------------------------------------------------------------

# The stock abstract is kept in the work folder for the check's fault.
$(HANDOFF_NAME).lef $(HANDOFF_WORK)/stock.lef &: \
    $(HANDOFF_DB) flow/scripts/handoff_abstract.tcl flow/scripts/regions.tcl \
    flow/scripts/regions_rows.tcl flow/scripts/regions_edges.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(call handoff_time,lef) $(HANDOFF_ORFS) RUN_LOG_NAME_STEM=handoff_abstract \
	  HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_LEF=$(abspath $(HANDOFF_NAME).lef) \
	  HANDOFF_STOCK_LEF=$(abspath $(HANDOFF_WORK)/stock.lef) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_abstract.tcl run

# --------------------------------------------------------------------------
# Parasitics and timing views, one session a corner
# --------------------------------------------------------------------------

# The flow's final constraints leave scan_en and test_mode free, so the
# timing views hold the arcs of the functional and the shift mode.
$(HANDOFF_NAME)_%.lib $(HANDOFF_NAME)_%.spef: $(HANDOFF_DB) $(HANDOFF_SDC) flow/scripts/handoff_corner.tcl
	mkdir -p $(HANDOFF_DIR)
	$(call handoff_time,$* lib and spef) $(HANDOFF_ORFS) RUN_LOG_NAME_STEM=handoff_$* HANDOFF_CORNER=$* \
	  HANDOFF_CAPACITANCE_FACTOR=$(HANDOFF_CAPACITANCE_$*) \
	  HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_SDC=$(abspath $(HANDOFF_SDC)) \
	  HANDOFF_LIB=$(abspath $(HANDOFF_NAME)_$*.lib) HANDOFF_SPEF=$(abspath $(HANDOFF_NAME)_$*.spef) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_corner.tcl run

# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------

$(HANDOFF_NAME).v $(HANDOFF_NAME)_physical.v &: $(HANDOFF_DB) flow/scripts/handoff_netlist.tcl
	mkdir -p $(HANDOFF_DIR)
	$(call handoff_time,netlists) $(HANDOFF_ORFS) RUN_LOG_NAME_STEM=handoff_netlist \
	  HANDOFF_DB=$(abspath $(HANDOFF_DB)) \
	  HANDOFF_VERILOG=$(abspath $(HANDOFF_NAME).v) \
	  HANDOFF_PHYSICAL_VERILOG=$(abspath $(HANDOFF_NAME)_physical.v) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_netlist.tcl run

# --------------------------------------------------------------------------
# Constraints, one session a mode
# --------------------------------------------------------------------------

# The port budgets count from the built tree's mean arrival, measured
# against the slow corner's parasitics.
$(HANDOFF_NAME)_%.sdc: $(HANDOFF_DB) $(HANDOFF_NAME)_slow.spef flow/constraints/%.sdc \
    flow/constraints/interfaces.sdc flow/scripts/handoff_constraints.tcl
	$(call handoff_time,$* sdc) $(HANDOFF_ORFS) RUN_LOG_NAME_STEM=handoff_$*_sdc \
	  HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_SPEF=$(abspath $(HANDOFF_NAME)_slow.spef) \
	  HANDOFF_MODE_SDC=flow/constraints/$*.sdc HANDOFF_CONSTRAINTS=$(abspath $@) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_constraints.tcl run

# --------------------------------------------------------------------------
# Checks of the views
# --------------------------------------------------------------------------

# no shape in the notch, the notched outline on OVERLAP, sample pins
# reachable from the notch
check_handoff_lef: $(HANDOFF_NAME).lef
	$(HANDOFF_ORFS) RUN_LOG_NAME_STEM=check_handoff_lef \
	  CHECK_DB=$(abspath $(HANDOFF_DB)) CHECK_LEF=$(abspath $<) \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_handoff_lef.tcl run

# the check must reject the stock abstract, which obstructs the notch
check_handoff_lef_fault: $(HANDOFF_WORK)/stock.lef
	mkdir -p $(HANDOFF_WORK)/faults
	if $(HANDOFF_ORFS) RUN_LOG_NAME_STEM=check_handoff_lef_fault \
	     CHECK_DB=$(abspath $(HANDOFF_DB)) CHECK_LEF=$(abspath $<) \
	     RUN_SCRIPT=$(CURDIR)/scripts/check_handoff_lef.tcl run \
	     > $(HANDOFF_WORK)/faults/stock_lef.log 2>&1; then \
	  echo "hand-off LEF check passed the stock abstract"; exit 1; \
	fi
	grep -q "MISS obstruction on .* reaches into the notch" $(HANDOFF_WORK)/faults/stock_lef.log || \
	  { echo "hand-off LEF check missed the obstructed notch"; exit 1; }
	@echo "hand-off LEF check rejected the $(HANDOFF_REVISION) revision's stock abstract:"
	@grep "MISS obstruction on .* reaches into the notch" $(HANDOFF_WORK)/faults/stock_lef.log

# no TopMetal2 shape anywhere under the top cell
check_topmetal2: $(HANDOFF_NAME).gds
	$(PYTHON) scripts/check_topmetal2.py $<

# the check must reject the GDS with one TopMetal2 rectangle added
check_topmetal2_fault: $(HANDOFF_NAME).gds
	mkdir -p $(HANDOFF_WORK)/faults
	$(PYTHON) scripts/topmetal2_fault.py $< $(HANDOFF_WORK)/faults/topmetal2.gds
	if $(PYTHON) scripts/check_topmetal2.py $(HANDOFF_WORK)/faults/topmetal2.gds \
	     > $(HANDOFF_WORK)/faults/topmetal2.log 2>&1; then \
	  echo "TopMetal2 check passed the GDS with a TopMetal2 rectangle"; exit 1; \
	fi
	grep -q "MISS 1 shapes on TopMetal2 (134/0)" $(HANDOFF_WORK)/faults/topmetal2.log || \
	  { echo "TopMetal2 check missed the added rectangle"; cat $(HANDOFF_WORK)/faults/topmetal2.log; exit 1; }
	@echo "TopMetal2 check rejected the $(HANDOFF_REVISION) revision's faulty GDS:"
	@grep "MISS" $(HANDOFF_WORK)/faults/topmetal2.log

# each corner's clock-to-output, clock tree and conditions in its own view
check_timing_views: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(corner).lib)
	$(PYTHON) scripts/check_timing_views.py $(HANDOFF_NAME)_slow.lib $(HANDOFF_NAME)_typ.lib $(HANDOFF_NAME)_fast.lib

# The check must reject a fast view written with the slow corner loaded
# as well, which takes the slow corner's clock-to-output.
check_timing_views_fault: $(HANDOFF_NAME)_slow.lib $(HANDOFF_NAME)_typ.lib \
    $(HANDOFF_NAME)_slow.spef $(HANDOFF_NAME)_fast.spef flow/scripts/handoff_corners_fault.tcl
	mkdir -p $(HANDOFF_WORK)/faults
	$(HANDOFF_ORFS) RUN_LOG_NAME_STEM=handoff_corners_fault \
	  HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_SDC=$(abspath $(HANDOFF_SDC)) \
	  HANDOFF_SLOW_SPEF=$(abspath $(HANDOFF_NAME)_slow.spef) HANDOFF_FAST_SPEF=$(abspath $(HANDOFF_NAME)_fast.spef) \
	  HANDOFF_FAULT_LIB=$(abspath $(HANDOFF_WORK))/faults/fast_two_corners.lib \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_corners_fault.tcl run
	if $(PYTHON) scripts/check_timing_views.py $(HANDOFF_NAME)_slow.lib $(HANDOFF_NAME)_typ.lib \
	     $(HANDOFF_WORK)/faults/fast_two_corners.lib > $(HANDOFF_WORK)/faults/fast_two_corners.log 2>&1; then \
	  echo "timing view check passed a fast view written with both corners loaded"; exit 1; \
	fi
	grep -q "MISS .* fast clock-to-output is not below the typical" $(HANDOFF_WORK)/faults/fast_two_corners.log || \
	  { echo "timing view check missed the slow clock-to-output"; cat $(HANDOFF_WORK)/faults/fast_two_corners.log; exit 1; }
	@echo "timing view check rejected the $(HANDOFF_REVISION) revision's fast view written with both corners loaded:"
	@grep -m 3 "MISS .* fast clock-to-output" $(HANDOFF_WORK)/faults/fast_two_corners.log
	@grep -A 10 "^clock " $(HANDOFF_WORK)/faults/fast_two_corners.log

# --------------------------------------------------------------------------
# Spare flip-flops
# --------------------------------------------------------------------------

.PHONY: spare_report spare_report_fault

SPARE_DB ?= $(HANDOFF_DB)

# each spare flop's clock leaf and fanout, scan neighbours and tied data
spare_report: $(SPARE_DB)
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ORFS) RUN_LOG_NAME_STEM=spare_report SPARE_DB=$(abspath $(SPARE_DB)) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/spare_report.tcl run

# the report must reject a spare flop whose clock is disconnected
spare_report_fault: $(SPARE_DB)
	mkdir -p $(HANDOFF_WORK)/faults
	$(HANDOFF_ORFS) RUN_LOG_NAME_STEM=spare_fault \
	  SPARE_DB=$(abspath $(SPARE_DB)) SPARE_FAULT_DB=$(abspath $(HANDOFF_WORK))/faults/spare_clock.odb \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/spare_fault.tcl run
	if $(HANDOFF_ORFS) RUN_LOG_NAME_STEM=spare_report_fault \
	     SPARE_DB=$(abspath $(HANDOFF_WORK))/faults/spare_clock.odb \
	     RUN_SCRIPT=$(CURDIR)/flow/scripts/spare_report.tcl run \
	     > $(HANDOFF_WORK)/faults/spare_clock.log 2>&1; then \
	  echo "spare report passed a spare flop without a clock"; exit 1; \
	fi
	grep -q "MISS spare_.* has no clock" $(HANDOFF_WORK)/faults/spare_clock.log || \
	  { echo "spare report missed the disconnected clock"; exit 1; }
	@echo "spare report rejected the faulty database:"
	@grep "MISS" $(HANDOFF_WORK)/faults/spare_clock.log
