# ==========================================================================
# handoff_corners_fault.tcl
# Fast timing view written with both corners loaded
# ==========================================================================

# The fault of the timing view check: the same view as handoff_corner.tcl
# writes, but from a session that holds the slow corner too.
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_DB)
read_spef -corner slow $::env(HANDOFF_SLOW_SPEF)
read_spef -corner fast $::env(HANDOFF_FAST_SPEF)

rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate

write_timing_model -scene fast -library_name $::env(DESIGN_NAME)_fast \
  -cell_name $::env(DESIGN_NAME) $::env(HANDOFF_FAULT_LIB)
utl::info FLW 198 "Wrote $::env(HANDOFF_FAULT_LIB) with the slow and fast corners loaded."
