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

# Port buffers: a scan port whose hold buffer the tree no longer needed
# meets a flop directly (run 18: scan_in 0 to 3 and 9). Each data port gets
# a buffer beside its pin, clock ports excepted.
set port_buffers 0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    if {![string match "sg13g2_buf_*" [$master getName]] && ![string match "sg13g2_dlygate*" [$master getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name port_buffer_[incr port_buffers]
}
utl::info FLW 242 "Port buffers: $port_buffers ports met logic without a buffer."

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
