# ==========================================================================
# eco_trim.mk
# Trim of the ECO revision's last setup paths
# ==========================================================================

# On the ECO stage's routed revision and its own extraction, a buffer
# beside each pin over its limit and beside each slow driver of a long net
# on a setup path within 0.15 ns, then hold repair; only the changed nets
# are routed again. Base cells that the ECO stage moved go back to their
# places first. The stage counts the revision against the base again, with
# the frozen list of the result, and fails if a base cell moved without a
# change of type. Sign-off, the project's checks and the hand-off views read
# its database. It runs in the ECO stage's folder and make, and its key
# follows the ECO stage's.

ECO_TRIM_CORES = 10

ECO_TRIM_INPUTS = eco/eco_trim.mk flow/scripts/eco_trim.tcl flow/scripts/eco_restore.py flow/scripts/trim_paths.tcl \
                  flow/scripts/eco_limits.tcl flow/scripts/trim_limits.tcl flow/scripts/eco_route.tcl flow/scripts/eco_finish.tcl \
                  flow/scripts/eco_corners.tcl flow/scripts/eco_report.tcl flow/scripts/eco_compare.py

ECO_TRIM_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/coded_analyzer/eco_trim
ECO_TRIM_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/coded_analyzer/eco_trim
ECO_TRIM_LOGS    = $(FLOW_WORK)/logs/ihp-sg13g2/coded_analyzer/eco_trim
ECO_TRIM_KEY     = $(call stage_key,$(ECO_KEY) $(ECO_TRIM_CORES),$(ECO_TRIM_INPUTS))
ECO_TRIM_STAMP   = $(FLOW_WORK)/stamps/8_eco_trim.$(ECO_TRIM_KEY)
ECO_TRIM_ORFS    = $(ORFS) FLOW_VARIANT=eco_trim NUM_CORES=$(ECO_TRIM_CORES)

# the revision's final database, which sign-off, the checks and the
# hand-off views read
ECO_SIGNED = $(ECO_FLOW)/results/ihp-sg13g2/coded_analyzer/eco_trim
HANDOFF_ECO_RESULTS ?= $(ECO_SIGNED)

.PHONY: eco-trim eco-trim-stage eco-trim-frozen eco-trim-scan-shift

eco-trim: eco
	$(MAKE) eco-trim-stage FLOW_WORK=$(ECO_FLOW) FLOW_RTL=$(ECO_RTL) ECO_CORES=$(ECO_CORES) \
	  ECO_START= ECO_START_DB=$(abspath $(ECO_START_DB)) ECO_START_KEY=$(ECO_START_KEY)

eco-trim-stage: $(ECO_TRIM_STAMP)

$(ECO_TRIM_STAMP): $(ECO_STAMP)
	$(call clear_stamps,8_eco_trim)
	$(call stage_begin,8_eco_trim)
	rm -rf $(ECO_TRIM_RESULTS) $(ECO_TRIM_REPORTS) $(ECO_TRIM_LOGS)
	mkdir -p $(ECO_TRIM_RESULTS) $(ECO_TRIM_REPORTS) $(ECO_TRIM_LOGS)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_TRIM_RESULTS)/7_0_eco.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_TRIM_RESULTS)/7_0_eco.sdc
	$(ECO_TRIM_ORFS) RUN_LOG_NAME_STEM=7_0_extract ECO_REPORT_DB=7_0_eco ECO_REPORT_STEM=7_0 \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_report.tcl run
	openroad -python -no_init -no_splash -exit $(CURDIR)/flow/scripts/eco_restore.py \
	  $(ECO_RESULTS)/7_0_base.odb $(ECO_TRIM_RESULTS)/7_0_eco.odb $(ECO_TRIM_RESULTS)/7_0_restore.tcl
	$(ECO_TRIM_ORFS) RUN_LOG_NAME_STEM=7_1_trim ECO_RESTORE=$(CURDIR)/$(ECO_TRIM_RESULTS)/7_0_restore.tcl \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_trim.tcl run
	$(ECO_TRIM_ORFS) RUN_LOG_NAME_STEM=7_1_trim_finish ECO_FINISH_DB=7_1_trimmed \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_finish.tcl run
	$(ECO_TRIM_ORFS) RUN_LOG_NAME_STEM=7_2_extract ECO_REPORT_DB=6_1_fill ECO_REPORT_STEM=7_2 \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_report.tcl run

	# the trim's changes to the ECO revision, then the whole change against
	# the base, where no cell may have moved without a change of type
	$(ECO_COMPARE) $(ECO_TRIM_RESULTS)/7_0_eco.odb $(ECO_TRIM_RESULTS)/6_1_fill.odb \
	  > $(ECO_TRIM_REPORTS)/7_2_trim_changes.rpt; status=$$?; cat $(ECO_TRIM_REPORTS)/7_2_trim_changes.rpt; exit $$status
	$(ECO_COMPARE) --budget $(ECO_BUDGET) --max-moved 0 --frozen $(ECO_TRIM_REPORTS)/7_3_frozen.toml \
	  --renamed $(ECO_RESULTS)/7_0_flops.txt $(ECO_RESULTS)/7_0_base.odb $(ECO_TRIM_RESULTS)/6_1_fill.odb \
	  > $(ECO_TRIM_REPORTS)/7_3_count.rpt; status=$$?; cat $(ECO_TRIM_REPORTS)/7_3_count.rpt; exit $$status

	$(ECO_TRIM_ORFS) PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= do-6_report
	cp $(ECO_TRIM_RESULTS)/6_1_fill.sdc $(ECO_TRIM_RESULTS)/6_final.sdc
	$(ECO_TRIM_ORFS) do-gds
	$(call stage_end,8_eco_trim,$(ECO_TRIM_KEY))
	touch $@

# the frozen list of the trimmed revision against the base
eco-trim-frozen:
	cp $(ECO_FLOW)/reports/ihp-sg13g2/coded_analyzer/eco_trim/7_3_frozen.toml signoff/coded_analyzer_eco.frozen.toml

# every chain shifts a pattern through, on the trimmed revision
eco-trim-scan-shift:
	SCAN_WORK=$(ECO_WORK)/scan scripts/scan_shift.sh $(ECO_SIGNED)/6_final.odb
