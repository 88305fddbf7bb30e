# ==========================================================================
# cts.mk
# Clock tree and repair settings
# ==========================================================================

export PRE_CTS_TCL  = $(FLOW_SCRIPTS)/spares.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl

# Every cell of the kit has a fanout limit of 8, the tree included, so
# leaves are clusters of 8 at most. The builder otherwise characterizes
# only sg13g2_buf_16 and strings it every 36 um: at a 100 um buffer
# distance the registers' insertion delay at the slow corner reached
# 3.5 ns, and 3.1 ns with these settings, at 0.86 ns of register skew.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 8 \
                  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
                  -distance_between_buffers 300 -balance_levels

# The stock repair after the tree would still time the ports against the
# ideal clocks; the hook reads the constraints again and repairs instead.
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC        = $(PROJECT_DIR)/flow/constraints/flow.sdc

# Hold is repaired at both corners with a little to spare for extraction.
export HOLD_SLACK_MARGIN  = 0.05
export SETUP_SLACK_MARGIN = 0.0
