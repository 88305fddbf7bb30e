# ==========================================================================
# post_cts.tcl
# Constraints against the built tree, then timing repair
# ==========================================================================

# Repeaters on long clock nets first, the nets over the fanout limit split,
# then the clock groups matched at their tops, early leaves delayed to their
# group's mean, and last the bank clocks matched to their output registers'
# new arrival.
source $::env(FLOW_SCRIPTS)/clock_paths.tcl
source $::env(FLOW_SCRIPTS)/clock_repeaters.tcl
source $::env(FLOW_SCRIPTS)/clock_fanout.tcl
source $::env(FLOW_SCRIPTS)/clock_groups.tcl
match_groups -placement 4
source $::env(FLOW_SCRIPTS)/clock_padding.tcl
source $::env(FLOW_SCRIPTS)/macro_clocks.tcl

# synchronized resets rebuilt as balanced trees before timing repair
source $::env(FLOW_SCRIPTS)/reset_tree.tcl

# scan chains ordered by clock leaf
if {$::env(SCAN_ORDER)} {
  source $::env(FLOW_SCRIPTS)/scan_order.tcl
}

# A buffer beside each data port that meets logic. The scan order's
# reconnections leave the estimator's nets invalid, and insert_buffer then
# stops on EST-0104 (run 19's first tree stage): an estimate from the
# placement clears them.
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/port_buffers.tcl

# The port budgets count from the tree's mean arrival at the registers, so
# the constraints are read again once the tree exists. The flow has unset
# SDC_FILE by now, hence a variable of the project's own.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Long nets on weak gates are buffered here, with 60% slew and 30%
# capacitance margins (every net above 1.0 ns and 0.21 pF), on placement
# parasitics: at global route the same repair took over an hour on run
# 14, because each change there reroutes its nets.
repair_design -slew_margin 60 -cap_margin 30 -match_cell_footprint -verbose

repair_timing_helper
source $::env(FLOW_SCRIPTS)/repair_chains.tcl
if {[remove_rebuffer_chains] > 0} {
  repair_timing_helper
  utl::info FLW 225 "[llength [rebuffer_chains 4]] chains of setup repair buffers left."
}

detailed_placement
check_placement -verbose

# Legalizing the repair's buffers moved some by up to 204 um and took setup
# from -0.03 to -0.81 ns in run 18, so the repair runs once more on the
# legal placement.
estimate_parasitics -placement
repair_timing_helper
# The hold repair's delay cells are sized for delay, not for load: their
# nets get the margins of the first repair (see global_route.tcl).
repair_design -slew_margin 60 -cap_margin 30 -match_cell_footprint -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
