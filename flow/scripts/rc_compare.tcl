# ==========================================================================
# rc_compare.tcl
# Estimated wire parasitics against an extraction, net by net
# ==========================================================================

# Run in OpenROAD with the flow's settings in the environment: RC_DB (a
# routed database), RC_SPEF (its extraction at the slow corner) and RC_CSV.
# Each clock and signal net gets a row (OpenROAD-flow-scripts' format for
# its correlateRC.py): the global route estimate's wire resistance and
# capacitance, the extraction's, and the detailed routes' length on each
# routing layer and cut count on each via layer. scripts/rc_fit.py fits
# per-layer values to it.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(UTILS_DIR)/write_net_rc.tcl

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RC_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set root [file normalize [file join [file dirname [info script]] .. ..]]
read_sdc $root/flow/constraints/func.sdc
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
  utl::error FLW 304 "$::env(RC_DB) has no global routes to estimate from."
}
estimate_parasitics -global_routing
record_wire_rc grt
read_spef $::env(RC_SPEF)
record_wire_rc rcx

# lengths from the detailed routes
set ::env(CORRELATE_DRT_WIRELENGTH) 1
write_rc_csv $::env(RC_CSV)
utl::info FLW 305 "Wrote $::env(RC_CSV)."
