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
# Stages
# --------------------------------------------------------------------------

# Each stage's settings lie in a file of their own, so that the flow can
# tell which stages a change touches.
include $(PROJECT_DIR)/flow/stages/synth.mk
include $(PROJECT_DIR)/flow/stages/floorplan.mk
include $(PROJECT_DIR)/flow/stages/place.mk
include $(PROJECT_DIR)/flow/stages/cts.mk
include $(PROJECT_DIR)/flow/stages/route.mk
include $(PROJECT_DIR)/flow/stages/finish.mk
