# ==========================================================================
# eco_timing.tcl
# Timing repair on the routed database
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_corners.tcl
source $::env(FLOW_SCRIPTS)/eco_route.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]

# extracted in a session of its own (eco_report.tcl)
eco_read_spef 6_0
eco_figures "Timing of the routed database"

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

eco_route_begin

# Outlying core clock leaves onto nearer nets of their group, then a buffer
# beside each data port that meets logic. The step's reconnections and
# removals leave the estimator's nets invalid, and the buffering would then
# stop on EST-0104 (run 19's first closure run), so the nets are estimated
# again in between. The nets whose pins either step changed keep the
# placement estimate, and the others their extraction.
source $::env(FLOW_SCRIPTS)/eco_clock_leaves.tcl
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/port_buffers.tcl
eco_read_spef_except 6_0 [eco_changed_nets]

# The repair's own estimate of the nets it judges came out below the
# extraction on run 19: a slew miss of 3% and capacitance misses of 2 to
# 6% stayed after it. The margins stand for the difference. The setup
# margin stands for the routes of the changed nets: the estimate before
# routing was 0.17 ns (run 19) and 0.19 ns (run 20) kinder than the
# extraction after it.
log_cmd repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint -verbose
log_cmd repair_timing -setup -setup_margin 0.2 -repair_tns 100 -match_cell_footprint \
  -max_iterations $::env(ECO_SETUP_MOVES) -verbose
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint \
  -max_iterations $::env(ECO_HOLD_MOVES) -verbose

# Pins that the extraction still finds over their limits: the changed
# nets keep the placement estimate, and the others their extraction.
eco_read_spef_except 6_0 [eco_changed_nets]
source $::env(FLOW_SCRIPTS)/eco_limits.tcl
eco_read_spef_except 6_0 [eco_changed_nets]

eco_figures "Timing after repair, changed nets estimated"

# --------------------------------------------------------------------------
# Changed nets
# --------------------------------------------------------------------------

set changed [eco_route_end]

orfs_write_db $::env(RESULTS_DIR)/6_0_repaired.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_repaired.sdc
