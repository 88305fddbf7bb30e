# ==========================================================================
# cts.mk
# Clock tree and repair settings
# ==========================================================================

export PRE_CTS_TCL  = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl

# Every cell of the kit has a fanout limit of 8, the tree included, so
# leaves are clusters of 8 at most. Of the settings tried, the builder's own
# buffer choice at 100 um gave the least register skew once the post-tree
# hook had added repeaters to the far-reaching clock nets.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 8 -distance_between_buffers 100 \
                  -balance_levels

# The stock repair after the tree would still time the ports against the
# ideal clocks; the hook reads the constraints again and repairs instead.
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC        = $(PROJECT_DIR)/flow/constraints/flow.sdc

# The chains are stitched by location before the tree exists. Set to 0,
# the stage keeps that order instead of re-ordering them by clock leaf.
export SCAN_ORDER ?= 1

# Hold is repaired at both corners with a little to spare for extraction.
export HOLD_SLACK_MARGIN  = 0.05
export SETUP_SLACK_MARGIN = 0.0
