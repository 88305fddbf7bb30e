# ==========================================================================
# global_route.tcl
# Global routing stage that keeps its overflow
# ==========================================================================

# The flow's own stage repairs after an incremental global route that
# stops on any overflow, so this stage routes once, keeps the overflow of
# the nets that cross macro rows for the detailed router, and writes the
# database and guides.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FASTROUTE_TCL)
source $::env(FLOW_SCRIPTS)/pre_global_route.tcl

pin_access
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
