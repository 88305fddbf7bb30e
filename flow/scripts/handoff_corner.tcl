# ==========================================================================
# handoff_corner.tcl
# Parasitics and timing view of one corner
# ==========================================================================

# Runs once for each corner. With several corners loaded in one session,
# the fast view would get the slow corner's clock-to-output.
set corner $::env(HANDOFF_CORNER)

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  utl::error FLW 185 "$::env(HANDOFF_DB) has no routed net to extract."
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# The kit's extraction rules are nominal. Sign-off times the slow corner
# with maximum and the fast corner with minimum capacitance, so the
# extracted capacitance is scaled by the corner's factor.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 \
  -cc_factor   $::env(HANDOFF_CAPACITANCE_FACTOR) \
  -gndc_factor $::env(HANDOFF_CAPACITANCE_FACTOR)
write_spef $::env(HANDOFF_SPEF)

read_spef $::env(HANDOFF_SPEF)

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# The chip drives the ports. A driving cell on the clock ports would count
# its delay into every arc of the model, so the SDC's driving cells are
# skipped while it is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]

# The model includes a clock's source latency, which belongs to the chip.
set_clock_latency -source 0 [all_clocks]

# The chip applies its own derates to the model's arcs.
unset_timing_derate

# --------------------------------------------------------------------------
# Timing model
# --------------------------------------------------------------------------

write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  -cell_name $::env(DESIGN_NAME) $::env(HANDOFF_LIB)
utl::info FLW 186 "Wrote the $corner view $::env(HANDOFF_LIB) and its parasitics."
