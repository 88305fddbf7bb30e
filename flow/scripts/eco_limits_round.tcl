# ==========================================================================
# eco_limits_round.tcl
# Limit step on the routed closure database
# ==========================================================================

# The limit step of eco_timing.tcl reads the nets that the repair made on
# the placement estimate. On run 21 three of the repair's new fanout
# buffers came out over 300 fF once routed, with their antenna diodes.
# This round reads the stage's own extraction of the routed result, and
# buffers each pin still over its limit. The stage routes the changed
# nets again only when the round changed any.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_corners.tcl
source $::env(FLOW_SCRIPTS)/eco_route.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

remove_fillers
eco_read_spef 6_1
eco_figures "Timing of the routed closure database"

source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

eco_route_begin
source $::env(FLOW_SCRIPTS)/eco_limits.tcl
eco_read_spef_except 6_1 [eco_changed_nets]
eco_figures "Timing after the limit step, changed nets estimated"
set changed [eco_route_end]

set count [open $::env(RESULTS_DIR)/6_1_limits.count w]
puts $count $limit_buffers
close $count

orfs_write_db $::env(RESULTS_DIR)/6_1_limited.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_limited.sdc
