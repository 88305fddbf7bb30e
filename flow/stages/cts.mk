# ==========================================================================
# cts.mk
# Clock tree and repair settings
# ==========================================================================

export PRE_CTS_TCL  = $(FLOW_SCRIPTS)/spares.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl

# Every cell of the kit has a fanout limit of 8, the tree included.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# The stock repair after the tree would still time the ports against the
# ideal clocks; the hook reads the constraints again and repairs instead.
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC        = $(PROJECT_DIR)/flow/constraints/flow.sdc

# Hold is repaired at both corners with a little to spare for extraction.
export HOLD_SLACK_MARGIN  = 0.05
export SETUP_SLACK_MARGIN = 0.0
