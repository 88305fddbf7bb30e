# ==========================================================================
# config.mk
# Flow settings of the coded_analyzer level
# ==========================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = coded_analyzer
export DESIGN_NICKNAME = coded_analyzer

export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# Repeatable runs: the thread count is part of the result.
export NUM_CORES = 4

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# Die width and height in micrometres, and the northeast notch as fractions
# of them. Everything else in the floorplan is computed from these. The first
# placement filled 63.6% of the 3,200 x 2,000 um estimate with 3.44 mm2 of
# cells and macros; 54% of the notched core (0.86 W H at W = 1.6 H) needs
# H = 2,153 um, rounded up to 2,160 um.
export FLOORPLAN_WIDTH    = 3456
export FLOORPLAN_HEIGHT   = 2160
export NOTCH_WIDTH_RATIO  = 0.35
export NOTCH_HEIGHT_RATIO = 0.40
export CORE_SPACING       = 10

# Widths of the three vertical channels: between port 1's bank columns,
# between the record buffers and port 1's banks, and the corridor east of
# port 0's banks. Metal2 and Metal4 give 2.5 vertical tracks per um after
# their adjustments. The first placement had 184 nets across port 0's
# bank rows, which fill the corridor to 70% at 100 um, and 12 across port
# 1's, for which 61 um is ample.
export CHANNEL_WIDTHS = 61 80 100

# Standard cells and macros over the notched core, in percent.
export UTILIZATION_TARGET    = 54
export UTILIZATION_TOLERANCE = 4

export DIE_AREA  = 0 0 $(FLOORPLAN_WIDTH) $(FLOORPLAN_HEIGHT)
export CORE_AREA = $(CORE_SPACING) $(CORE_SPACING) \
                   $(shell expr $(FLOORPLAN_WIDTH) - $(CORE_SPACING)) \
                   $(shell expr $(FLOORPLAN_HEIGHT) - $(CORE_SPACING))

# --------------------------------------------------------------------------
# Libraries and macros
# --------------------------------------------------------------------------

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS   = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS       = $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_TYP_LIBS  = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)

export CORNERS = slow fast

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

RTL_DIR ?= $(PROJECT_DIR)/rtl

export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS   = --top coded_analyzer
export VERILOG_FILES      = $(RTL_DIR)/analyzer_pkg.sv \
                            $(filter-out %/analyzer_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

export SDC_FILE               = $(PROJECT_DIR)/flow/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8510

# The default ABC script gives slow logic in this kit, and both scripts
# leave about one buffer per logic cell, which the floorplan step removes.
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

export MAKE_TRACKS         = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL       = $(FLOW_SCRIPTS)/repair.tcl

# The macro rows and the notch read as congestion to the placer's routing
# estimate, which then inflates cells without cause and triples the run.
export GPL_ROUTABILITY_DRIVEN = 0

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# Every cell of the kit has a fanout limit of 8, the tree included.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# --------------------------------------------------------------------------
# Finishing
# --------------------------------------------------------------------------

export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
