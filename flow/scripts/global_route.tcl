# ==========================================================================
# global_route.tcl
# Global routing and repair on its parasitics
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

source $::env(FASTROUTE_TCL)
source $::env(FLOW_SCRIPTS)/pre_global_route.tcl
pin_access

# --------------------------------------------------------------------------
# Route
# --------------------------------------------------------------------------

# A route that ends with overflow keeps its congestion, so that the
# database, the guides and the congestion report show where it lies. The
# incremental routes after repair keep it too; without that they stop on
# any overflow (GRT-0116, run 7), and run 9's unrepaired route read -13.8 ns
# on weak gates that drive detoured nets.
set congestion_report $::env(REPORTS_DIR)/congestion.rpt
global_route -congestion_iterations 15 -allow_congestion -verbose \
  -congestion_report_file $congestion_report

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# --------------------------------------------------------------------------
# Repair on global route parasitics
# --------------------------------------------------------------------------

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt

check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
