# ==========================================================================
# flow.mk
# Physical flow targets through global placement
# ==========================================================================

# The stages run OpenROAD-flow-scripts with flow/config.mk. Each stage keeps
# a stamp, so that a change reruns the stage that it touches and the later
# ones, and nothing before.

FLOW_WORK    ?= build/flow
FLOW_CONFIG   = $(CURDIR)/flow/config.mk
FLOW_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/coded_analyzer/base
FLOW_REPORTS  = $(FLOW_WORK)/reports/ihp-sg13g2/coded_analyzer/base
FLOW_LOGS     = $(FLOW_WORK)/logs/ihp-sg13g2/coded_analyzer/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(FLOW_WORK)

FLOW_RTL ?= rtl

FLOW_SYNTH_INPUTS     = $(wildcard $(FLOW_RTL)/*.sv) flow/config.mk
FLOW_FLOORPLAN_INPUTS = $(wildcard flow/constraints/*.sdc) \
                        flow/scripts/tracks.tcl flow/scripts/fastroute.tcl \
                        flow/scripts/floorplan.tcl flow/scripts/pins.tcl \
                        flow/scripts/scan_swap.tcl flow/scripts/macros.tcl \
                        flow/scripts/tapcell.tcl flow/scripts/pdn.tcl \
                        flow/scripts/regions.tcl
FLOW_PLACE_INPUTS     = flow/scripts/scan_stitch.tcl flow/scripts/repair.tcl
FLOW_REPORT_INPUTS    = flow/scripts/place_report.tcl flow/scripts/image.tcl

.PHONY: synth floorplan place place_legal check_floorplan_legal

synth: $(FLOW_WORK)/synth.done
floorplan: $(FLOW_WORK)/floorplan.done
place: $(FLOW_WORK)/place_report.done

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

$(FLOW_WORK)/synth.done: $(FLOW_SYNTH_INPUTS)
	rm -f $(FLOW_RESULTS)/1_* $(FLOW_WORK)/*.done
	$(ORFS) RTL_DIR=$(abspath $(FLOW_RTL)) synth
	$(ORFS) RTL_DIR=$(abspath $(FLOW_RTL)) RUN_YOSYS_ARGS="-c $(CURDIR)/flow/scripts/unit_cells.tcl" run-yosys
	touch $@

# --------------------------------------------------------------------------
# Floorplan, macros, pins, scan flops, power grid
# --------------------------------------------------------------------------

$(FLOW_WORK)/floorplan.done: $(FLOW_WORK)/synth.done $(FLOW_FLOORPLAN_INPUTS)
	rm -f $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_* $(FLOW_WORK)/place.done
	cp flow/constraints/flow.sdc $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) RTL_DIR=$(abspath $(FLOW_RTL)) floorplan
	touch $@

# --------------------------------------------------------------------------
# Global placement, scan stitching, resizing and repair
# --------------------------------------------------------------------------

$(FLOW_WORK)/place.done: $(FLOW_WORK)/floorplan.done $(FLOW_PLACE_INPUTS)
	rm -f $(FLOW_RESULTS)/3_* $(FLOW_WORK)/place_report.done
	$(ORFS) RTL_DIR=$(abspath $(FLOW_RTL)) place
	touch $@

# global placement and legalization alone, without repair, for continuous
# integration
$(FLOW_WORK)/place_legal.done: $(FLOW_WORK)/floorplan.done flow/scripts/legalize.tcl
	rm -f $(FLOW_RESULTS)/3_*
	$(ORFS) RTL_DIR=$(abspath $(RTL_DIR)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	LEGALIZE_IN=$(CURDIR)/$(FLOW_RESULTS)/3_3_place_gp.odb LEGALIZE_OUT=$(CURDIR)/$(FLOW_RESULTS)/3_legal.odb \
	  $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/legalize.tcl run
	touch $@

place_legal: $(FLOW_WORK)/place_legal.done

# timing at both corners, nets across the macro rows, and a picture
$(FLOW_WORK)/place_report.done: $(FLOW_WORK)/place.done $(FLOW_REPORT_INPUTS)
	$(ORFS) RTL_DIR=$(abspath $(FLOW_RTL)) RUN_SCRIPT=$(CURDIR)/flow/scripts/place_report.tcl run
	IMAGE_DB=$(CURDIR)/$(FLOW_RESULTS)/3_place.odb IMAGE_PNG=$(CURDIR)/$(FLOW_WORK)/placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/scripts/image.tcl
	touch $@

# --------------------------------------------------------------------------
# Floorplan check
# --------------------------------------------------------------------------

.PHONY: check_floorplan check_floorplan_faults

# the placed design against the floorplan and scan targets
check_floorplan: $(FLOW_WORK)/place.done
	CHECK_DB=$(CURDIR)/$(FLOW_RESULTS)/3_place.odb \
	  $(ORFS) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl run

# the check must reject a turned macro and a moved pin, each for its reason
FLOW_FAULTS = $(FLOW_WORK)/faults

check_floorplan_faults: $(FLOW_WORK)/place.done
	FAULTS_DIR=$(CURDIR)/$(FLOW_FAULTS) \
	  $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/floorplan_faults.tcl run
	for fault in rotated_macro:"orientation R90" moved_pin:"p0_sample_i.0. is on south"; do \
	  name=$${fault%%:*}; expected=$${fault#*:}; \
	  if CHECK_DB=$(CURDIR)/$(FLOW_FAULTS)/$$name.odb \
	       $(ORFS) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl run \
	       > $(FLOW_FAULTS)/$$name.log 2>&1; then \
	    echo "floorplan check passed the faulty database $$name"; exit 1; \
	  fi; \
	  grep -q "MISS.*$$expected" $(FLOW_FAULTS)/$$name.log || \
	    { echo "floorplan check missed the fault in $$name"; exit 1; }; \
	  echo "floorplan check rejected $$name: $$(grep "MISS.*$$expected" $(FLOW_FAULTS)/$$name.log)"; \
	done


# the legalized database of place_legal against the same targets
check_floorplan_legal: $(FLOW_WORK)/place_legal.done
	CHECK_DB=$(CURDIR)/$(FLOW_RESULTS)/3_legal.odb \
	  $(ORFS) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl run
