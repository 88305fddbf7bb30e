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

# The layer adjustments of the global route stage, for the guides of the
# changed nets
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

eco_route_begin

# Outlying core clock leaves onto nearer nets of their group. The step's
# reconnections and removals leave the estimator's nets invalid, and the
# repair below then stops on EST-0104 (run 19's first closure run). The
# parasitics are therefore estimated and read again; the moved leaves' nets
# keep their old extraction until the extraction after the route.
source $::env(FLOW_SCRIPTS)/eco_clock_leaves.tcl
eco_read_spef 6_0

# a buffer beside each data port that meets logic
source $::env(FLOW_SCRIPTS)/port_buffers.tcl


log_cmd repair_design -match_cell_footprint -verbose
log_cmd repair_timing -setup -setup_margin 0.0 -repair_tns 100 -match_cell_footprint \
  -max_iterations $::env(ECO_SETUP_MOVES) -verbose
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint \
  -max_iterations $::env(ECO_HOLD_MOVES) -verbose

eco_figures "Timing after repair, changed nets estimated"

# --------------------------------------------------------------------------
# Changed nets
# --------------------------------------------------------------------------

set changed [eco_route_end]

orfs_write_db $::env(RESULTS_DIR)/6_0_repaired.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_repaired.sdc
