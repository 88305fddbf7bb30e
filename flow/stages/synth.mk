# ==========================================================================
# synth.mk
# Synthesis settings
# ==========================================================================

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
