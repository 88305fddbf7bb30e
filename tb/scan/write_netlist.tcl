# ==========================================================================
# write_netlist.tcl
# Logical netlist of a placed or routed database
# ==========================================================================

read_db $::env(SCAN_DB)

# fill, decap, tap and antenna cells have no function
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP* COVER* RING PAD_SPACER}
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    set type [$master getType]
    foreach pattern $physical_types {
      if {[string match $pattern $type]} {
        set signal_pins 0
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}

set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical_only} {
    incr removed
  }
}
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances, $removed physical-only left out"

write_verilog -remove_cells $physical_only $::env(SCAN_NETLIST)
