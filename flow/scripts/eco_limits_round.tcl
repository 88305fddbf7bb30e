# ==========================================================================
# eco_limits_round.tcl
# Limit step and repair on the routed closure database
# ==========================================================================

# The limit step of eco_timing.tcl reads the nets that the repair made on
# the placement estimate. On run 21 three of the repair's new fanout
# buffers came out over 300 fF once routed, with their antenna diodes.
# This round reads the stage's own extraction of the routed result,
# buffers each pin still over its limit, and repairs setup and hold on
# those parasitics, which are right for every net but the few that the
# round changes. On run 21 the first repair left -0.035 ns after routing.
# A trial of this round's repair with a 0.05 ns margin, on that database
# after a limit round, took it to +0.130 ns in the estimate with four pin
# swaps and two hold buffers, and the route of the changed nets then read
# -0.004 ns, so the margin is 0.2 ns as in the first repair. The stage
# routes the changed nets again only when the round changed any.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_corners.tcl
source $::env(FLOW_SCRIPTS)/eco_route.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

remove_fillers
eco_read_spef 6_1
eco_figures "Timing of the routed closure database"

eco_route_begin
source $::env(FLOW_SCRIPTS)/eco_limits.tcl
eco_read_spef_except 6_1 [eco_changed_nets]
log_cmd repair_timing -setup -setup_margin 0.2 -repair_tns 100 -match_cell_footprint \
  -max_iterations $::env(ECO_SETUP_MOVES) -verbose
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint \
  -max_iterations $::env(ECO_HOLD_MOVES) -verbose
eco_read_spef_except 6_1 [eco_changed_nets]
eco_figures "Timing after the limit step and repair, changed nets estimated"
set changed [eco_route_end]

set count [open $::env(RESULTS_DIR)/6_1_limits.count w]
puts $count [llength $changed]
close $count

orfs_write_db $::env(RESULTS_DIR)/6_1_limited.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_limited.sdc
