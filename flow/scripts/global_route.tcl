# ==========================================================================
# global_route.tcl
# Global routing, repair on its parasitics, antenna diodes
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

source $::env(FASTROUTE_TCL)

# Metal2 is kept light, since it carries most pin access and crowding it
# slows detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
source $::env(FLOW_SCRIPTS)/pre_global_route.tcl
pin_access

# --------------------------------------------------------------------------
# Route
# --------------------------------------------------------------------------

# A route that ends with overflow keeps its congestion, so that the
# database, the guides and the congestion report show where it lies.
# Repair and antenna diodes need a clean route: after a route with overflow,
# repair with incremental routes had covered only half the nets in 10
# minutes (run 9). The report is written only when there is overflow. The
# incremental routes after repair keep what overflow they make, which their
# own reports show.
set congestion_report $::env(REPORTS_DIR)/congestion.rpt
file delete $congestion_report
global_route -congestion_iterations 15 -allow_congestion -verbose \
  -congestion_report_file $congestion_report
set congested [expr {[file exists $congestion_report] && [file size $congestion_report] > 0}]
if {$congested} {
  utl::warn FLW 171 "Global route left overflow; repair and antenna diodes wait for the detailed route."
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# --------------------------------------------------------------------------
# Repair on global route parasitics
# --------------------------------------------------------------------------

if {!$congested} {
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt

  estimate_parasitics -global_routing
  repair_timing_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt

  repair_antennas -iterations 5
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
