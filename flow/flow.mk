# ==========================================================================
# flow.mk
# Physical flow stages from synthesis to GDS
# ==========================================================================

# The stages run OpenROAD-flow-scripts with flow/config.mk. Each stage has
# a key, the hash of its inputs' content and of the previous stage's key,
# and leaves a stamp named after it. A stage runs again when its key
# changes, not when a checkout renews the files' dates.

FLOW_WORK    ?= build/flow
FLOW_CONFIG   = $(CURDIR)/flow/config.mk
FLOW_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/coded_analyzer/base
FLOW_REPORTS  = $(FLOW_WORK)/reports/ihp-sg13g2/coded_analyzer/base
FLOW_LOGS     = $(FLOW_WORK)/logs/ihp-sg13g2/coded_analyzer/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(FLOW_WORK)

FLOW_RTL ?= rtl

# Macro arrangement of flow/stages/floorplan.mk, part of the floorplan key
FLOORPLAN_VARIANT ?= edges
export FLOORPLAN_VARIANT

# Scan order of flow/stages/cts.mk, part of the tree stage's key
SCAN_ORDER ?= 1
export SCAN_ORDER

# Threads of placement, the tree and global route, of detailed routing
# and the final stage, and of the closure stage. A result depends on the
# count, so it is part of the stage's key. Detailed routing scales with
# threads, while the repair steps of the earlier stages run mostly on one.
# The closure stage runs alone after the final stage, beside the helpers'
# short jobs.
LAYOUT_CORES  = 8
ROUTE_CORES   = 14
CLOSURE_CORES = 10
TRIM_CORES    = 10

# --------------------------------------------------------------------------
# Stage inputs and keys
# --------------------------------------------------------------------------

SYNTH_INPUTS     = $(sort $(wildcard $(FLOW_RTL)/*.sv)) flow/config.mk \
                   flow/stages/synth.mk flow/scripts/unit_cells.tcl
FLOORPLAN_INPUTS = flow/stages/floorplan.mk $(sort $(wildcard flow/constraints/*.sdc)) \
                   flow/scripts/tracks.tcl flow/scripts/fastroute.tcl \
                   flow/scripts/floorplan.tcl flow/scripts/pins.tcl \
                   flow/scripts/scan_swap.tcl flow/scripts/macros.tcl \
                   flow/scripts/tapcell.tcl flow/scripts/pdn.tcl \
                   flow/scripts/regions.tcl flow/scripts/regions_rows.tcl \
                   flow/scripts/regions_edges.tcl
PLACE_INPUTS     = flow/stages/place.mk flow/scripts/fences.tcl flow/scripts/post_global_place.tcl \
                   flow/scripts/scan_stitch.tcl flow/scripts/repair.tcl
CTS_INPUTS       = flow/stages/cts.mk flow/scripts/pre_cts.tcl flow/scripts/spares.tcl \
                   flow/scripts/clock_regions.tcl flow/scripts/clock_boxes.tcl \
                   flow/scripts/clock_groups.tcl flow/scripts/post_cts.tcl \
                   flow/scripts/clock_paths.tcl flow/scripts/clock_repeaters.tcl \
                   flow/scripts/clock_fanout.tcl \
                   flow/scripts/clock_padding.tcl flow/scripts/macro_clocks.tcl \
                   flow/scripts/reset_tree.tcl flow/scripts/repair_chains.tcl \
                   flow/scripts/port_buffers.tcl flow/scripts/scan_order.tcl
GRT_INPUTS       = flow/scripts/pre_global_route.tcl flow/scripts/global_route.tcl flow/scripts/clock_groups.tcl \
                   flow/scripts/repair_chains.tcl
ROUTE_INPUTS     = flow/stages/route.mk flow/stages/finish.mk flow/scripts/detail_route.tcl
FINAL_INPUTS     = flow/scripts/net_names.tcl
CLOSURE_INPUTS   = flow/stages/closure.mk flow/scripts/net_names.tcl flow/scripts/port_buffers.tcl flow/scripts/eco_timing.tcl flow/scripts/eco_finish.tcl \
                   flow/scripts/eco_route.tcl flow/scripts/eco_corners.tcl flow/scripts/eco_report.tcl \
                   flow/scripts/eco_compare.py flow/scripts/eco_clock_leaves.tcl flow/scripts/clock_paths.tcl \
                   flow/scripts/eco_limits.tcl flow/scripts/eco_limits_round.tcl
TRIM_INPUTS      = flow/scripts/trim.tcl flow/scripts/trim_paths.tcl flow/scripts/eco_limits.tcl flow/scripts/trim_limits.tcl \
                   flow/scripts/eco_route.tcl flow/scripts/eco_corners.tcl flow/scripts/eco_report.tcl \
                   flow/scripts/eco_finish.tcl flow/scripts/eco_compare.py

stage_key = $(shell { echo $(1); cat $(2) /dev/null; } | sha1sum | cut -c1-12)

SYNTH_KEY     := $(call stage_key,,$(SYNTH_INPUTS))
FLOORPLAN_KEY := $(call stage_key,$(SYNTH_KEY) $(FLOORPLAN_VARIANT),$(FLOORPLAN_INPUTS))
PLACE_KEY     := $(call stage_key,$(FLOORPLAN_KEY) $(LAYOUT_CORES),$(PLACE_INPUTS))
CTS_KEY       := $(call stage_key,$(PLACE_KEY) $(LAYOUT_CORES) $(SCAN_ORDER),$(CTS_INPUTS))
GRT_KEY       := $(call stage_key,$(CTS_KEY) $(LAYOUT_CORES),$(GRT_INPUTS))
ROUTE_KEY     := $(call stage_key,$(GRT_KEY) $(ROUTE_CORES),$(ROUTE_INPUTS))
FINAL_KEY     := $(call stage_key,$(ROUTE_KEY),$(FINAL_INPUTS))
CLOSURE_KEY   := $(call stage_key,$(FINAL_KEY) $(CLOSURE_CORES),$(CLOSURE_INPUTS))
TRIM_KEY      := $(call stage_key,$(CLOSURE_KEY) $(TRIM_CORES),$(TRIM_INPUTS))

SYNTH_STAMP     = $(FLOW_WORK)/stamps/1_synth.$(SYNTH_KEY)
FLOORPLAN_STAMP = $(FLOW_WORK)/stamps/2_floorplan.$(FLOORPLAN_KEY)
PLACE_STAMP     = $(FLOW_WORK)/stamps/3_place.$(PLACE_KEY)
CTS_STAMP       = $(FLOW_WORK)/stamps/4_cts.$(CTS_KEY)
GRT_STAMP       = $(FLOW_WORK)/stamps/5_grt.$(GRT_KEY)
ROUTE_STAMP     = $(FLOW_WORK)/stamps/5_route.$(ROUTE_KEY)
FINAL_STAMP     = $(FLOW_WORK)/stamps/6_final.$(FINAL_KEY)
CLOSURE_STAMP   = $(FLOW_WORK)/stamps/7_closure.$(CLOSURE_KEY)
TRIM_STAMP      = $(FLOW_WORK)/stamps/8_trim.$(TRIM_KEY)

# A stage that runs drops its own stamp and every later one.
define clear_stamps
	mkdir -p $(FLOW_WORK)/stamps
	for stage in $(1); do rm -f $(FLOW_WORK)/stamps/$$stage.*; done
endef

# Each stage's wall time in seconds, one line a run of it, for the run
# table.
STAGE_TIMES = $(FLOW_WORK)/stage_times.txt

define stage_begin
	mkdir -p $(FLOW_WORK)/stamps
	date +%s > $(FLOW_WORK)/stamps/.begin_$(1)
endef

define stage_end
	echo "$(1) $$(( $$(date +%s) - $$(cat $(FLOW_WORK)/stamps/.begin_$(1)) )) $(2)" >> $(STAGE_TIMES)
endef

.PHONY: synth floorplan place cts grt route final closure trim

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP) $(FLOW_WORK)/placed.png
cts: $(CTS_STAMP)
grt: $(GRT_STAMP)
route: $(ROUTE_STAMP)
final: $(FINAL_STAMP)
closure: $(CLOSURE_STAMP)
trim: $(TRIM_STAMP)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

$(SYNTH_STAMP):
	$(call clear_stamps,1_synth 2_floorplan 3_place 3_legal 4_cts 5_grt 5_route 6_final 7_closure 8_trim)
	$(call stage_begin,1_synth)
	rm -f $(FLOW_RESULTS)/1_*
	$(ORFS) RTL_DIR=$(abspath $(FLOW_RTL)) synth
	$(ORFS) RTL_DIR=$(abspath $(FLOW_RTL)) RUN_YOSYS_ARGS="-c $(CURDIR)/flow/scripts/unit_cells.tcl" run-yosys
	$(call stage_end,1_synth,$(SYNTH_KEY))
	touch $@

# --------------------------------------------------------------------------
# Floorplan, macros, pins, scan flops, power grid
# --------------------------------------------------------------------------

$(FLOORPLAN_STAMP): $(SYNTH_STAMP)
	$(call clear_stamps,2_floorplan 3_place 3_legal 4_cts 5_grt 5_route 6_final 7_closure 8_trim)
	$(call stage_begin,2_floorplan)
	rm -f $(FLOW_RESULTS)/[2-6]_*
	cp flow/constraints/flow.sdc $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) RTL_DIR=$(abspath $(FLOW_RTL)) do-floorplan
	$(call stage_end,2_floorplan,$(FLOORPLAN_KEY))
	touch $@

# --------------------------------------------------------------------------
# Global placement, scan stitching, resizing and repair
# --------------------------------------------------------------------------

$(PLACE_STAMP): $(FLOORPLAN_STAMP)
	$(call clear_stamps,3_place 4_cts 5_grt 5_route 6_final 7_closure 8_trim)
	$(call stage_begin,3_place)
	rm -f $(FLOW_RESULTS)/[3-6]_*
	$(ORFS) RTL_DIR=$(abspath $(FLOW_RTL)) NUM_CORES=$(LAYOUT_CORES) do-place
	$(call stage_end,3_place,$(PLACE_KEY))
	touch $@

# global placement and legalization alone, without repair, for continuous
# integration
LEGAL_INPUTS = flow/stages/place.mk flow/scripts/fences.tcl flow/scripts/post_global_place.tcl \
               flow/scripts/scan_stitch.tcl flow/scripts/legalize.tcl
LEGAL_STAMP  = $(FLOW_WORK)/stamps/3_legal.$(call stage_key,$(FLOORPLAN_KEY),$(LEGAL_INPUTS))

$(LEGAL_STAMP): $(FLOORPLAN_STAMP)
	$(call clear_stamps,3_legal)
	rm -f $(FLOW_RESULTS)/3_*
	$(ORFS) RTL_DIR=$(abspath $(FLOW_RTL)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	LEGALIZE_IN=$(CURDIR)/$(FLOW_RESULTS)/3_3_place_gp.odb LEGALIZE_OUT=$(CURDIR)/$(FLOW_RESULTS)/3_legal.odb \
	  $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/legalize.tcl run
	touch $@

.PHONY: place_legal
place_legal: $(LEGAL_STAMP)

# timing at both corners, nets across the macro rows, and a picture
$(FLOW_WORK)/placed.png: $(PLACE_STAMP) flow/scripts/place_report.tcl flow/scripts/image.tcl
	$(ORFS) RTL_DIR=$(abspath $(FLOW_RTL)) RUN_SCRIPT=$(CURDIR)/flow/scripts/place_report.tcl run
	IMAGE_DB=$(CURDIR)/$(FLOW_RESULTS)/3_place.odb IMAGE_PNG=$(CURDIR)/$@ \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/scripts/image.tcl

# --------------------------------------------------------------------------
# Spares, clock trees and repair against the tree
# --------------------------------------------------------------------------

$(CTS_STAMP): $(PLACE_STAMP)
	$(call clear_stamps,4_cts 5_grt 5_route 6_final 7_closure 8_trim)
	$(call stage_begin,4_cts)
	rm -f $(FLOW_RESULTS)/[4-6]_*
	$(ORFS) NUM_CORES=$(LAYOUT_CORES) do-cts
	$(call stage_end,4_cts,$(CTS_KEY))
	touch $@

# --------------------------------------------------------------------------
# Global routing, detailed routing with antenna repair, filler cells
# --------------------------------------------------------------------------

$(GRT_STAMP): $(CTS_STAMP)
	$(call clear_stamps,5_grt 5_route 6_final 7_closure 8_trim)
	$(call stage_begin,5_grt)
	rm -f $(FLOW_RESULTS)/[5-6]_*
	$(ORFS) NUM_CORES=$(LAYOUT_CORES) RUN_LOG_NAME_STEM=5_1_grt \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/global_route.tcl run
	$(call stage_end,5_grt,$(GRT_KEY))
	touch $@

$(ROUTE_STAMP): $(GRT_STAMP)
	$(call clear_stamps,5_route 6_final 7_closure 8_trim)
	$(call stage_begin,5_route)
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/6_*
	$(ORFS) NUM_CORES=$(ROUTE_CORES) RUN_LOG_NAME_STEM=5_2_route \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/detail_route.tcl run
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_end,5_route,$(ROUTE_KEY))
	touch $@

# --------------------------------------------------------------------------
# Final database, reports and GDS
# --------------------------------------------------------------------------

# The flow's own drop analysis stops the stage on any unconnected supply
# shape (PSM-0069 in run 9); the sign-off command judges the grid and the
# drop with the chip's feed points instead. Nets named as an instance are
# renamed first in the routed database (names only, so a rerun finds none).

$(FINAL_STAMP): $(ROUTE_STAMP)
	$(call clear_stamps,6_final 7_closure 8_trim)
	$(call stage_begin,6_final)
	rm -f $(FLOW_RESULTS)/6_*
	NAMES_DB=$(FLOW_RESULTS)/5_route.odb openroad -exit -no_init -no_splash flow/scripts/net_names.tcl
	$(ORFS) NUM_CORES=$(ROUTE_CORES) PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= do-finish
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-gds
	$(call stage_end,6_final,$(FINAL_KEY))
	touch $@

# --------------------------------------------------------------------------
# Timing repair on the routed database
# --------------------------------------------------------------------------

# The last setup, hold and slew misses are repaired on the routed database
# in a variant of its own. Cells that the repair leaves alone keep their
# places and wires, only the nets whose pins changed are routed again, and
# the stage fails if a kept cell moved.
include flow/stages/closure.mk

CLOSURE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/coded_analyzer/closure
CLOSURE_ORFS    = $(ORFS) FLOW_VARIANT=closure NUM_CORES=$(CLOSURE_CORES)

$(CLOSURE_STAMP): $(FINAL_STAMP)
	$(call clear_stamps,7_closure 8_trim)
	$(call stage_begin,7_closure)
	rm -rf $(CLOSURE_RESULTS)
	mkdir -p $(CLOSURE_RESULTS)
	cp $(FLOW_RESULTS)/5_2_route.odb $(CLOSURE_RESULTS)/6_0_routed.odb
	NAMES_DB=$(CLOSURE_RESULTS)/6_0_routed.odb openroad -exit -no_init -no_splash flow/scripts/net_names.tcl
	cp $(FLOW_RESULTS)/5_route.sdc $(CLOSURE_RESULTS)/6_0_routed.sdc
	$(CLOSURE_ORFS) RUN_LOG_NAME_STEM=6_0_eco_extract ECO_REPORT_DB=6_0_routed ECO_REPORT_STEM=6_0 \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_report.tcl run
	$(CLOSURE_ORFS) RUN_LOG_NAME_STEM=6_0_eco RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl run
	$(CLOSURE_ORFS) RUN_LOG_NAME_STEM=6_0_eco_finish ECO_FINISH_DB=6_0_repaired \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_finish.tcl run
	$(CLOSURE_ORFS) RUN_LOG_NAME_STEM=6_1_eco_extract ECO_REPORT_DB=6_1_fill ECO_REPORT_STEM=6_1 \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_report.tcl run
	# limit step and repair on the routed result, routed again only if it
	# changed a net; the second route's router and antenna reports replace the first's
	$(CLOSURE_ORFS) RUN_LOG_NAME_STEM=6_1_limits RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_limits_round.tcl run
	count=$$(cat $(CLOSURE_RESULTS)/6_1_limits.count) || exit 1; \
	case "$$count" in ''|*[!0-9]*) echo "limit round: unreadable count '$$count'"; exit 1;; esac; \
	if [ "$$count" -gt 0 ]; then \
	  $(CLOSURE_ORFS) RUN_LOG_NAME_STEM=6_1_limits_finish ECO_FINISH_DB=6_1_limited \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_finish.tcl run && \
	  $(CLOSURE_ORFS) RUN_LOG_NAME_STEM=6_2_eco_extract ECO_REPORT_DB=6_1_fill ECO_REPORT_STEM=6_2 \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_report.tcl run; \
	fi
	$(ECO_COMPARE) --max-moved 0 $(CLOSURE_RESULTS)/6_0_routed.odb $(CLOSURE_RESULTS)/6_1_fill.odb \
	  > $(CLOSURE_CHANGES); status=$$?; cat $(CLOSURE_CHANGES); exit $$status
	$(CLOSURE_ORFS) PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= do-6_report
	$(CLOSURE_ORFS) do-gds
	cp $(CLOSURE_RESULTS)/6_1_fill.sdc $(CLOSURE_RESULTS)/6_final.sdc
	$(call stage_end,7_closure,$(CLOSURE_KEY))
	touch $@

# --------------------------------------------------------------------------
# Trim of the last paths
# --------------------------------------------------------------------------

# On the closure database's own extraction, a buffer beside each driver
# still over its capacitance or slew limit (eco_limits.tcl) and beside
# each slow driver of a long net on a setup path within 0.15 ns
# (trim_paths.tcl), then hold repair; only the changed nets are routed
# again, and the stage fails if a kept cell moved.
TRIM_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/coded_analyzer/trim
TRIM_ORFS    = $(ORFS) FLOW_VARIANT=trim NUM_CORES=$(TRIM_CORES)
TRIM_CHANGES = $(FLOW_WORK)/reports/ihp-sg13g2/coded_analyzer/trim/7_0_trim_changes.rpt

$(TRIM_STAMP): $(CLOSURE_STAMP)
	$(call clear_stamps,8_trim)
	$(call stage_begin,8_trim)
	rm -rf $(TRIM_RESULTS)
	mkdir -p $(TRIM_RESULTS) $(dir $(TRIM_CHANGES))
	cp $(CLOSURE_RESULTS)/6_final.odb $(TRIM_RESULTS)/7_0_closure.odb
	cp $(CLOSURE_RESULTS)/6_final.sdc $(TRIM_RESULTS)/7_0_closure.sdc
	$(TRIM_ORFS) RUN_LOG_NAME_STEM=7_0_extract ECO_REPORT_DB=7_0_closure ECO_REPORT_STEM=7_0 \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_report.tcl run
	$(TRIM_ORFS) RUN_LOG_NAME_STEM=7_1_trim RUN_SCRIPT=$(CURDIR)/flow/scripts/trim.tcl run
	$(TRIM_ORFS) RUN_LOG_NAME_STEM=7_1_trim_finish ECO_FINISH_DB=7_1_trimmed \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_finish.tcl run
	$(TRIM_ORFS) RUN_LOG_NAME_STEM=7_2_extract ECO_REPORT_DB=6_1_fill ECO_REPORT_STEM=7_2 \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_report.tcl run
	$(ECO_COMPARE) --max-moved 0 $(TRIM_RESULTS)/7_0_closure.odb $(TRIM_RESULTS)/6_1_fill.odb \
	  > $(TRIM_CHANGES); status=$$?; cat $(TRIM_CHANGES); exit $$status
	$(TRIM_ORFS) PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= do-6_report
	$(TRIM_ORFS) do-gds
	cp $(TRIM_RESULTS)/6_1_fill.sdc $(TRIM_RESULTS)/6_final.sdc
	$(call stage_end,8_trim,$(TRIM_KEY))
	touch $@

# --------------------------------------------------------------------------
# The signed database
# --------------------------------------------------------------------------

# The routed database that sign-off, the project's checks, the ECO stage
# and the hand-off views read: the trim stage's, which buffers the last
# paths and pins that the closure stage leaves (run 23).
SIGNED_RESULTS = $(TRIM_RESULTS)
SIGNED_STAMP   = $(TRIM_STAMP)

# the trim stage's own extraction of that database, at each corner
SIGNED_SPEF    = $(SIGNED_RESULTS)/7_2

# --------------------------------------------------------------------------
# Layout pictures
# --------------------------------------------------------------------------

# The signed database with its cells coloured by unit, the congestion that
# global routing left, and the worst setup path at the slow corner. The
# offscreen GUI stops on the first error because of -exit.
PICTURES = $(FLOW_WORK)/pictures

.PHONY: pictures
pictures: $(PICTURES)/layout.png $(PICTURES)/congestion.png $(PICTURES)/worst_path.png

$(PICTURES)/layout.png: $(SIGNED_STAMP) flow/scripts/unit_map.tcl flow/scripts/layout_picture.py
	mkdir -p $(PICTURES)
	UNIT_MAP_DB=$(SIGNED_RESULTS)/6_final.odb UNIT_MAP_OUT=$(PICTURES)/units.txt \
	  openroad -exit -no_init -no_splash flow/scripts/unit_map.tcl
	$(PYTHON) flow/scripts/layout_picture.py $(PICTURES)/units.txt $@

$(PICTURES)/congestion.png: $(GRT_STAMP) flow/scripts/congestion_picture.tcl
	mkdir -p $(PICTURES)
	PICTURE_DB=$(FLOW_RESULTS)/5_1_grt.odb PICTURE_PNG=$(CURDIR)/$@ \
	  QT_QPA_PLATFORM=offscreen openroad -exit -gui -no_init -no_splash flow/scripts/congestion_picture.tcl

$(PICTURES)/worst_path.png: $(SIGNED_STAMP) flow/scripts/worst_path_picture.tcl
	mkdir -p $(PICTURES)
	PICTURE_DB=$(CURDIR)/$(SIGNED_RESULTS)/6_final.odb PICTURE_SDC=$(CURDIR)/$(SIGNED_RESULTS)/6_final.sdc \
	  PICTURE_SPEF=$(CURDIR)/$(SIGNED_RESULTS)/6_final.spef PICTURE_PNG=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	  $(ORFS) OR_ARGS=-gui RUN_LOG_NAME_STEM=worst_path_picture RUN_SCRIPT=$(CURDIR)/flow/scripts/worst_path_picture.tcl run

# Worst 20 setup paths of the core clock by cause: on the tree stage's
# database with placement parasitics, and on the signed database with its
# extracted ones.
PATH_CAUSES = $(FLOW_WORK)/path_causes

.PHONY: path_causes
path_causes: $(SIGNED_STAMP) flow/scripts/path_causes.tcl flow/scripts/path_causes.py
	mkdir -p $(PATH_CAUSES)
	$(ORFS) NUM_CORES=1 CAUSES_DB=4_cts CAUSES_OUT=$(CURDIR)/$(PATH_CAUSES)/tree.rpt \
	  RUN_LOG_NAME_STEM=path_causes_tree RUN_SCRIPT=$(CURDIR)/flow/scripts/path_causes.tcl run
	$(ORFS) NUM_CORES=1 CAUSES_DB=6_final CAUSES_OUT=$(CURDIR)/$(PATH_CAUSES)/final.rpt \
	  CAUSES_SPEF=$(CURDIR)/$(SIGNED_RESULTS)/6_final.spef \
	  RUN_LOG_NAME_STEM=path_causes_final RUN_SCRIPT=$(CURDIR)/flow/scripts/path_causes.tcl run
	$(PYTHON) flow/scripts/path_causes.py $(PATH_CAUSES)/tree.rpt > $(PATH_CAUSES)/tree.txt
	$(PYTHON) flow/scripts/path_causes.py $(PATH_CAUSES)/final.rpt > $(PATH_CAUSES)/final.txt
	cat $(PATH_CAUSES)/tree.txt $(PATH_CAUSES)/final.txt

# --------------------------------------------------------------------------
# Floorplan check
# --------------------------------------------------------------------------

.PHONY: check_floorplan check_floorplan_faults

# the placed design against the floorplan and scan targets
check_floorplan: $(PLACE_STAMP)
	$(ORFS) CHECK_STAGE=placed CHECK_DB=$(CURDIR)/$(FLOW_RESULTS)/3_place.odb RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl run

# the check must reject a turned macro, a mirrored macro and a moved pin,
# each for its reason
FLOW_FAULTS = $(FLOW_WORK)/faults

check_floorplan_faults: $(PLACE_STAMP)
	FAULTS_DIR=$(CURDIR)/$(FLOW_FAULTS) \
	  $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/floorplan_faults.tcl run
	for fault in rotated_macro:"orientation R90" mirrored_macro:"pin edge of u_port0" \
	             moved_pin:"p0_sample_i.0. is on south"; do \
	  name=$${fault%%:*}; expected=$${fault#*:}; \
	  if $(ORFS) CHECK_STAGE=placed CHECK_DB=$(CURDIR)/$(FLOW_FAULTS)/$$name.odb RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl run \
	       > $(FLOW_FAULTS)/$$name.log 2>&1; then \
	    echo "floorplan check passed the faulty database $$name"; exit 1; \
	  fi; \
	  grep -q "MISS.*$$expected" $(FLOW_FAULTS)/$$name.log || \
	    { echo "floorplan check missed the fault in $$name"; exit 1; }; \
	  echo "floorplan check rejected $$name: $$(grep "MISS.*$$expected" $(FLOW_FAULTS)/$$name.log)"; \
	done


# the legalized database of place_legal against the same targets
check_floorplan_legal: $(LEGAL_STAMP)
	$(ORFS) CHECK_STAGE=placed CHECK_DB=$(CURDIR)/$(FLOW_RESULTS)/3_legal.odb RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl run

# the final database against the same targets, and the outline at 54%
check_floorplan_final: $(SIGNED_STAMP)
	$(ORFS) CHECK_DB=$(CURDIR)/$(SIGNED_RESULTS)/6_final.odb RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl run
