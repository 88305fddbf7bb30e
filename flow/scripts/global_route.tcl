# ==========================================================================
# global_route.tcl
# Global routing, repair on its parasitics, antenna diodes
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

source $::env(FASTROUTE_TCL)

# Clock nets keep off Metal2, which carries most of the pin access.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5

# hold buffers so far, all of them from the tree stage's repair
proc hold_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}
set tree_hold [hold_buffers]
utl::info FLW 222 "The tree stage left $tree_hold hold buffers."

# Metal2 is kept light, since it carries most pin access and crowding it
# slows detailed routing. On run 9's tree, 0.65 and 0.50 on Metal2 and
# Metal3 left 916 overflow, 0.50 and 0.40 left 244 and 0.45 and 0.35 left
# 210: what remains lies in cells cut by macro corners at the corridor's
# south mouth and at channel 4's north end, which capacity does not reach.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
source $::env(FLOW_SCRIPTS)/pre_global_route.tcl
pin_access

# --------------------------------------------------------------------------
# Route
# --------------------------------------------------------------------------

# A route that ends with overflow keeps its congestion, so that the
# database, the guides and the congestion report show where it lies; the
# report is written only when there is overflow. Run 9 skipped repair after
# a route with overflow and signed off at -22.8 ns on detoured nets that no
# repair had seen since the tree's; repair now runs in any case, and the
# incremental routes after it keep what overflow they make, which their own
# reports show. On run 9's tree repair_design took about 10 minutes.
set congestion_report $::env(REPORTS_DIR)/congestion.rpt
file delete $congestion_report
global_route -congestion_iterations 15 -allow_congestion -verbose \
  -congestion_report_file $congestion_report
set congested [expr {[file exists $congestion_report] && [file size $congestion_report] > 0}]
if {$congested} {
  utl::warn FLW 171 "Global route left overflow; repair runs on the congested route."
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -fields {slew cap fanout} -digits 3

# --------------------------------------------------------------------------
# Clock groups on the routes
# --------------------------------------------------------------------------

# The tree stage matched the clock groups on placement parasitics. Groups
# that the routes leave early get delay cells at their tops, and only the
# nets that these change are routed again.
source $::env(FLOW_SCRIPTS)/clock_groups.tcl
match_groups -global_routing 2

dict for {top mean} [group_means -global_routing] {
  utl::info FLW 226 [format "Clock group %s: %.3f ns on the global routes." $top $mean]
}

# The pads leave the estimator holding nets invalid, which neither an
# estimate from the global routes nor a second global route clears, and
# repair then stops on EST-0104 (run 14). An estimate from the placement
# clears them, as it did for the reset trees.
estimate_parasitics -placement
estimate_parasitics -global_routing

# --------------------------------------------------------------------------
# Repair on global route parasitics
# --------------------------------------------------------------------------

# The tree stage buffered the long nets with margins; here only the nets
# that the routes leave over the limits are repaired.
repair_design -match_cell_footprint -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt

# On run 9's tree repair_timing made about 60 moves a minute and fixed no
# endpoint in its first 900; the bound ends such a search.
estimate_parasitics -global_routing
repair_timing_helper -max_iterations 2000
source $::env(FLOW_SCRIPTS)/repair_chains.tcl
if {[remove_rebuffer_chains] > 0} {
  estimate_parasitics -global_routing
  repair_timing_helper -max_iterations 2000
  utl::info FLW 225 "[llength [rebuffer_chains 4]] chains of setup repair buffers left."
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt

# Hold repair sizes its delay cells for delay, not for load, and nothing
# checked their nets after it: run 18 signed off three of them over the
# capacitance limit, hold15135 of this step at 348 fF into four repair
# buffers. Their nets are buffered here, on the routes that repair left.
estimate_parasitics -global_routing
repair_design -match_cell_footprint -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_loads.rpt

# On a route that keeps overflow the antenna repair's own incremental route
# may not end: in run 10's first global route, after 205 diodes it had spent
# 30 minutes in the router's search for nets near the congestion when it
# was stopped. The detailed route's antenna rounds then place the diodes.
if {$congested} {
  utl::warn FLW 172 "Global route left overflow; antenna diodes wait for the detailed route."
} else {
  repair_antennas -iterations 5
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
utl::info FLW 223 "Global route's repair added [expr {[hold_buffers] - $tree_hold}] hold buffers."

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
