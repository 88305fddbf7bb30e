# ==========================================================================
# handoff_netlist.tcl
# Netlists and functional constraints for hand-off
# ==========================================================================

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------

# Fillers, decaps, antenna diodes and taps have no function. The logical
# netlist leaves them out; the physical one keeps them, with the supplies.
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST
                    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set physical_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in $physical_types} {
    dict incr physical_masters [$master getName]
  }
}
dict for {name count} $physical_masters {
  utl::info FLW 187 "$count instances of $name left out of the logical netlist."
}

write_verilog -remove_cells [dict keys $physical_masters] $::env(HANDOFF_VERILOG)
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_VERILOG)

# --------------------------------------------------------------------------
# Functional constraints
# --------------------------------------------------------------------------

# The port budgets count from the built tree's mean arrival, which the
# constraints measure on this layout as they are read. The written copy
# holds the outcome and needs no helper.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_CONSTRAINTS)
utl::info FLW 188 "Wrote the netlists and $::env(HANDOFF_CONSTRAINTS)."
