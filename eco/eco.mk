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
	cp -r rtl $(ECO_RTL)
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
