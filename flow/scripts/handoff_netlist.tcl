# ==========================================================================
# handoff_netlist.tcl
# Netlists with and without supplies for hand-off
# ==========================================================================

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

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
utl::info FLW 188 "Wrote $::env(HANDOFF_VERILOG) and $::env(HANDOFF_PHYSICAL_VERILOG)."
