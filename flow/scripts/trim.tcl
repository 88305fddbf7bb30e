# ==========================================================================
# trim.tcl
# Buffers for the last pins over their limits and the last setup paths
# ==========================================================================

# The trim stage's change, on the closure database and its own
# extraction. The closure stage's repair sizes cells and swaps pins, and
# the estimates of the nets that it changes ran about 0.2 ns kinder than
# their routes in each of runs 20 to 22. Run 22 left one setup path
# (-0.017 ns) whose time goes into three gates of a single size driving
# long wires, and one buffer of size 1 whose net, a 1 mm wire, read
# 324.5 fF against 300 fF. Both take a buffer beside the driver:
# eco_limits.tcl for the pins over their limits, trim_limits.tcl for the
# drivers over their fanout and the macro outputs near their limit at
# sign-off's wire spread, trim_paths.tcl for the
# slow drivers of long nets on the paths within 0.15 ns. Hold is then
# repaired, and the stage routes only the nets whose pins changed.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_corners.tcl
source $::env(FLOW_SCRIPTS)/eco_route.tcl
load_design 7_0_closure.odb 7_0_closure.sdc
set_propagated_clock [all_clocks]

remove_fillers
eco_read_spef 7_0
eco_figures "Timing of the closure database"

eco_route_begin
source $::env(FLOW_SCRIPTS)/eco_limits.tcl
eco_read_spef_except 7_0 [eco_changed_nets]
source $::env(FLOW_SCRIPTS)/trim_limits.tcl
eco_read_spef_except 7_0 [eco_changed_nets]
source $::env(FLOW_SCRIPTS)/trim_paths.tcl
eco_read_spef_except 7_0 [eco_changed_nets]
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint \
  -max_iterations $::env(ECO_HOLD_MOVES) -verbose
eco_read_spef_except 7_0 [eco_changed_nets]
eco_figures "Timing after the trim, changed nets estimated"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3
set changed [eco_route_end]

utl::info FLW 296 "Trim: [llength $changed] nets to route again."
orfs_write_db $::env(RESULTS_DIR)/7_1_trimmed.odb
orfs_write_sdc $::env(RESULTS_DIR)/7_1_trimmed.sdc
