# ==========================================================================
# eco.mk
# Change order: patched RTL, synthesis and cone count
# ==========================================================================

# The change order is a patch on a copy of rtl/, which stays as it is. The
# base and the patched RTL are synthesized alike in their own folders, and
# the cells of the changed cones are counted against the ECO budget.

ECO_WORK    = build/eco
ECO_PATCH   = eco/change_order.patch
ECO_RTL     = $(ECO_WORK)/rtl
ECO_FLOW    = $(ECO_WORK)/flow
ECO_BASE    = $(ECO_WORK)/base_flow
ECO_NETLIST = results/ihp-sg13g2/coded_analyzer/base/1_2_yosys.v
ECO_FAULTS  = $(ECO_WORK)/faults

# percent of the base instances that the ECO may add or move
ECO_BUDGET = 2

# the Liberty views that synthesis maps to
ECO_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
ECO_LIBERTY   = --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                --liberty $(ECO_SRAM_LIBS)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
                --liberty $(ECO_SRAM_LIBS)/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

ECO_COUNT = $(PYTHON) eco/cone_count.py $(ECO_LIBERTY)

.PHONY: eco-rtl eco-synth eco-dry-run eco-dry-run-fault

# --------------------------------------------------------------------------
# Patched RTL
# --------------------------------------------------------------------------

eco-rtl:
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_WORK)
	cp -r $(ECO_BASE_RTL) $(ECO_RTL)
	patch -p1 --forward --no-backup-if-mismatch -d $(ECO_WORK) < $(ECO_PATCH)

# --------------------------------------------------------------------------
# Synthesis of both revisions
# --------------------------------------------------------------------------

eco-synth: eco-rtl
	/usr/bin/time -f "base synthesis %e s" $(MAKE) synth FLOW_WORK=$(ECO_BASE)
	/usr/bin/time -f "patched synthesis %e s" $(MAKE) synth FLOW_WORK=$(ECO_FLOW) FLOW_RTL=$(ECO_RTL)

# --------------------------------------------------------------------------
# Cone count
# --------------------------------------------------------------------------

# The ECO's first step exchanges the tie-rule cells, which reverses the tie
# rule without a new cell, so the patch is counted against that base.
eco-dry-run: eco-synth
	sed -E '/^  sg13g2_tiehi \\u_port[01]\.u_decoder\.u_acs\.u_tie_rule\.u_cell  \($$/{s/sg13g2_tiehi/sg13g2_tielo/;n;s/\.L_HI\(/.L_LO(/}' \
	  $(ECO_BASE)/$(ECO_NETLIST) > $(ECO_WORK)/base_exchanged.v
	grep -c 'sg13g2_tielo \\u_port[01]\.u_decoder\.u_acs\.u_tie_rule' $(ECO_WORK)/base_exchanged.v | grep -qx 2
	$(ECO_COUNT) --base $(ECO_WORK)/base_exchanged.v --patched $(ECO_FLOW)/$(ECO_NETLIST) \
	  --budget $(ECO_BUDGET) > $(ECO_WORK)/cone_count.txt; \
	status=$$?; cat $(ECO_WORK)/cone_count.txt; exit $$status

# --------------------------------------------------------------------------
# Count faults
# --------------------------------------------------------------------------

# The count must reject equal netlists, a netlist that it cannot read and a
# count over its budget, each for its reason, and must find exactly the one
# register that an edit of the base netlist changes.
eco-dry-run-fault:
	$(MAKE) synth FLOW_WORK=$(ECO_BASE)
	rm -rf $(ECO_FAULTS)
	mkdir -p $(ECO_FAULTS)
	sed 's/\.D(\\u_sequencer\.g_port\[0\]\.u_context\.port_busy )/.D(\\u_sequencer.g_port[1].u_context.port_busy )/' \
	  $(ECO_BASE)/$(ECO_NETLIST) > $(ECO_FAULTS)/one_register.v
	head -c 2000000 $(ECO_BASE)/$(ECO_NETLIST) > $(ECO_FAULTS)/truncated.v
	$(ECO_COUNT) --base $(ECO_BASE)/$(ECO_NETLIST) --patched $(ECO_FAULTS)/one_register.v \
	  > $(ECO_FAULTS)/one_register.txt
	grep -q "registers changed  *1$$" $(ECO_FAULTS)/one_register.txt
	grep -q "^  busy_stage  *1 " $(ECO_FAULTS)/one_register.txt
	echo "cone count found the edited register: $$(grep 'ECO CONE COUNT PASS' $(ECO_FAULTS)/one_register.txt)"
	for fault in same:$(ECO_BASE)/$(ECO_NETLIST):2:"netlists do not differ" \
	             truncated:$(ECO_FAULTS)/truncated.v:2:"ends inside its module" \
	             budget:$(ECO_FAULTS)/one_register.v:0:"over 0.00%"; do \
	  name=$${fault%%:*}; rest=$${fault#*:}; patched=$${rest%%:*}; rest=$${rest#*:}; \
	  budget=$${rest%%:*}; expected=$${rest#*:}; \
	  if $(ECO_COUNT) --base $(ECO_BASE)/$(ECO_NETLIST) --patched $$patched --budget $$budget \
	       > $(ECO_FAULTS)/$$name.txt 2>&1; then \
	    echo "cone count passed the faulty input $$name"; exit 1; \
	  fi; \
	  grep -q "ECO CONE COUNT FAIL:.*$$expected" $(ECO_FAULTS)/$$name.txt || \
	    { echo "cone count failed $$name for another reason"; tail -3 $(ECO_FAULTS)/$$name.txt; exit 1; }; \
	  echo "cone count rejected $$name: $$(grep 'ECO CONE COUNT FAIL' $(ECO_FAULTS)/$$name.txt)"; \
	done

# --------------------------------------------------------------------------
# ECO stage on the routed base database
# --------------------------------------------------------------------------

# The stage copies the routed base database, patches the changed cones of
# the patched synthesis into it, routes the changed nets and writes the
# ECO revision's database, DEF, GDS, netlist and SDC. It runs in a second
# make, in the folder of the patched synthesis, whose stamp key is part of
# its own. ECO_START names another routed base database (its SDC beside
# it) and ECO_BASE_RTL that base's RTL.
ECO_START    ?=
ECO_BASE_RTL ?= rtl

# Threads of the stage's routing, part of its key: ten, beside the base's
# sign-off run on four, which starts when the base database is done
ECO_CORES = 10

ifeq ($(ECO_START),)
ECO_START_DB  = $(SIGNED_RESULTS)/6_final.odb
ECO_START_KEY = $(notdir $(SIGNED_STAMP))
ECO_PREVIOUS  = $(SIGNED_STAMP)
else
ECO_START_DB  = $(ECO_START)
ECO_START_KEY = $(shell sha1sum < $(ECO_START) | cut -c1-12)
ECO_PREVIOUS  =
endif

ECO_INPUTS = eco/eco.mk eco/cone_patch.py eco/cone_count.py tb/scan/write_netlist.tcl \
             flow/scripts/eco_change.tcl flow/scripts/eco_route.tcl flow/scripts/eco_finish.tcl \
             flow/scripts/eco_corners.tcl flow/scripts/eco_report.tcl flow/scripts/eco_compare.py \
             flow/scripts/eco_timing_round.tcl flow/scripts/eco_limits.tcl

ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/coded_analyzer/eco
ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/coded_analyzer/eco
ECO_LOGS    = $(FLOW_WORK)/logs/ihp-sg13g2/coded_analyzer/eco
ECO_KEY     = $(call stage_key,$(SYNTH_KEY) $(ECO_START_KEY) $(ECO_CORES),$(ECO_INPUTS))
ECO_STAMP   = $(FLOW_WORK)/stamps/7_eco.$(ECO_KEY)
ECO_ORFS    = $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES)
ECO_NETLIST_OF = openroad -exit -no_init -no_splash tb/scan/write_netlist.tcl

.PHONY: eco eco-stage eco-count-faults eco-frozen eco-scan-shift

eco: $(ECO_PREVIOUS)
	$(MAKE) eco-rtl ECO_BASE_RTL=$(ECO_BASE_RTL)
	$(MAKE) synth FLOW_WORK=$(ECO_FLOW) FLOW_RTL=$(ECO_RTL)
	$(MAKE) eco-stage FLOW_WORK=$(ECO_FLOW) FLOW_RTL=$(ECO_RTL) ECO_CORES=$(ECO_CORES) \
	  ECO_START= ECO_START_DB=$(abspath $(ECO_START_DB)) ECO_START_KEY=$(ECO_START_KEY)

eco-stage: $(ECO_STAMP)

$(ECO_STAMP): $(SYNTH_STAMP)
	$(call clear_stamps,7_eco)
	$(call stage_begin,7_eco)
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(ECO_START_DB) $(ECO_RESULTS)/7_0_base.odb
	cp $(basename $(ECO_START_DB)).sdc $(ECO_RESULTS)/7_0_base.sdc

	# patch of the changed cones on the base's netlist
	SCAN_DB=$(ECO_RESULTS)/7_0_base.odb SCAN_NETLIST=$(ECO_RESULTS)/7_0_base.v \
	  $(ECO_NETLIST_OF) > $(ECO_LOGS)/7_0_netlist.log
	$(PYTHON) eco/cone_patch.py $(ECO_LIBERTY) --base $(ECO_RESULTS)/7_0_base.v \
	  --patched $(FLOW_RESULTS)/1_2_yosys.v --out $(ECO_RESULTS)/7_0_patch.tcl \
	  > $(ECO_REPORTS)/7_0_patch.rpt; status=$$?; cat $(ECO_REPORTS)/7_0_patch.rpt; exit $$status

	# the base's parasitics, which the change session reads its setup on
	$(ECO_ORFS) RUN_LOG_NAME_STEM=7_0_extract ECO_REPORT_DB=7_0_base ECO_REPORT_STEM=7_0_base \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_report.tcl run

	# patch, placement of the new cells, global route of the changed nets
	$(ECO_ORFS) RUN_LOG_NAME_STEM=7_0_change ECO_PATCH=$(CURDIR)/$(ECO_RESULTS)/7_0_patch.tcl \
	  ECO_FLOPS=$(CURDIR)/$(ECO_RESULTS)/7_0_flops.txt RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_change.tcl run

	# the patched database against the patched netlist, before routing
	SCAN_DB=$(ECO_RESULTS)/7_0_patched.odb SCAN_NETLIST=$(ECO_RESULTS)/7_0_patched.v \
	  $(ECO_NETLIST_OF) > $(ECO_LOGS)/7_0_patched_netlist.log
	$(PYTHON) eco/cone_patch.py $(ECO_LIBERTY) --check $(ECO_RESULTS)/7_0_patched.v \
	  --patched $(FLOW_RESULTS)/1_2_yosys.v --flops $(ECO_RESULTS)/7_0_flops.txt \
	  > $(ECO_REPORTS)/7_0_check.rpt; status=$$?; cat $(ECO_REPORTS)/7_0_check.rpt; exit $$status

	# detailed route of the changed nets, antenna rounds, filler
	/usr/bin/time -f "ECO route %e s" $(ECO_ORFS) RUN_LOG_NAME_STEM=7_1_route ECO_FINISH_DB=7_0_patched \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_finish.tcl run
	$(ECO_ORFS) RUN_LOG_NAME_STEM=7_2_extract ECO_REPORT_DB=6_1_fill ECO_REPORT_STEM=7_2 \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_report.tcl run

	# limit step, setup and hold repair on that extraction, routed again
	# only if it changed a net; the second route's router and antenna
	# reports replace the first's
	$(ECO_ORFS) RUN_LOG_NAME_STEM=7_2_repair ECO_ROUND_SPEF=7_2 \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing_round.tcl run
	count=$$(cat $(ECO_RESULTS)/7_2_repair.count) || exit 1; \
	case "$$count" in ''|*[!0-9]*) echo "ECO round: unreadable count '$$count'"; exit 1;; esac; \
	if [ "$$count" -gt 0 ]; then \
	  /usr/bin/time -f "ECO round route %e s" $(ECO_ORFS) RUN_LOG_NAME_STEM=7_2_route \
	    ECO_FINISH_DB=7_2_repaired RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_finish.tcl run && \
	  $(ECO_ORFS) RUN_LOG_NAME_STEM=7_3_extract ECO_REPORT_DB=6_1_fill ECO_REPORT_STEM=7_3 \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_report.tcl run; \
	fi

	# added, removed, resized and moved cells against the base
	$(ECO_COMPARE) --budget $(ECO_BUDGET) --frozen $(ECO_REPORTS)/7_3_frozen.toml \
	  --renamed $(ECO_RESULTS)/7_0_flops.txt $(ECO_RESULTS)/7_0_base.odb $(ECO_RESULTS)/6_1_fill.odb \
	  > $(ECO_REPORTS)/7_3_count.rpt; status=$$?; cat $(ECO_REPORTS)/7_3_count.rpt; exit $$status

	# final database, DEF, netlist, parasitics and GDS
	$(ECO_ORFS) PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= do-6_report
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-gds
	$(call stage_end,7_eco,$(ECO_KEY))
	touch $@

# The count must reject a copy of the base database in which a share of
# the cells over the budget moved one site.
eco-count-faults: $(ECO_PREVIOUS)
	mkdir -p $(ECO_FAULTS)
	openroad -python -no_init -no_splash -exit $(CURDIR)/flow/scripts/eco_compare_fault.py \
	  --share 2.5 $(ECO_START_DB) $(ECO_FAULTS)/moved_share.odb
	if $(ECO_COMPARE) --budget $(ECO_BUDGET) $(ECO_START_DB) $(ECO_FAULTS)/moved_share.odb \
	     > $(ECO_FAULTS)/moved_share.log; then \
	  cat $(ECO_FAULTS)/moved_share.log; echo "count passed a database over its budget"; exit 1; \
	fi
	grep "ECO COMPARE FAIL: .* over $(ECO_BUDGET)" $(ECO_FAULTS)/moved_share.log

# The cells that the ECO removed, and the spare flops that it renamed, which
# its sign-off's frozen placement and clock tree except. They depend on the
# base database, so the list is taken again from each new base's ECO and
# committed.
eco-frozen:
	cp $(ECO_FLOW)/reports/ihp-sg13g2/coded_analyzer/eco/7_3_frozen.toml signoff/coded_analyzer_eco.frozen.toml

# every chain shifts a pattern through, on the ECO's final database
eco-scan-shift:
	SCAN_WORK=$(ECO_WORK)/scan scripts/scan_shift.sh $(ECO_FLOW)/results/ihp-sg13g2/coded_analyzer/eco/6_final.odb
