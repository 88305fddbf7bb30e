# ==========================================================================
# detail_route.tcl
# Detailed routing with rounds of antenna repair
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log]

detailed_route {*}$route_args

# --------------------------------------------------------------------------
# Antenna rounds
# --------------------------------------------------------------------------

# Each round adds diodes where check_antennas still finds a violation and
# routes the changed nets again. The database is written with whatever
# remains, for the sign-off run to list.
set round 0
while {[check_antennas] && $round < $::env(ANTENNA_REPAIR_ROUNDS)} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
