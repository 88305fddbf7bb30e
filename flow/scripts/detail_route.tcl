# ==========================================================================
# detail_route.tcl
# Detailed routing stage bounded in iterations
# ==========================================================================

# The flow's own stage follows the route with rounds of antenna repair,
# each a further detailed route, and stops on a net that is left open.
# While nets still cross macro rows, the route ends with violations; this
# stage routes once, lists them, and writes the database for the sign-off
# run to judge.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
report_design_area

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
