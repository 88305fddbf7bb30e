# ==========================================================================
# spare_report.tcl
# Clock leaf, scan position and data of each spare flop
# ==========================================================================

# Run in OpenROAD with the flow's settings in the environment, on the
# database named by SPARE_DB. Prints each spare flip-flop's clock leaf and
# scan neighbours, one line for each miss, and exits with status 1 if there
# is any.

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(SPARE_DB)

set block [ord::get_db_block]
set misses 0

# The kit's fanout limit of 8 binds every net, the clock tree's leaves too.
set fanout_limit 8

proc miss {text} {
  upvar #0 misses misses
  puts "MISS $text"
  incr misses
}

# --------------------------------------------------------------------------
# Cell kinds from Liberty
# --------------------------------------------------------------------------

proc liberty_cell {inst} {
  return [sta::find_liberty_cell [[$inst getMaster] getName]]
}

proc arc_roles {inst} {
  set cell [liberty_cell $inst]
  if {$cell eq "NULL" || $cell eq ""} {
    return {}
  }
  set roles {}
  foreach arcs [$cell timing_arc_sets] {
    lappend roles [list [[$arcs from] bus_name] [$arcs role]]
  }
  return $roles
}

proc is_flop {inst} {
  foreach entry [arc_roles $inst] {
    if {[lindex $entry 1] eq "Reg Clk to Q"} {
      return 1
    }
  }
  return 0
}

# a clock gate passes its clock through a combinational arc and checks its
# enable against the same clock
proc is_clock_gate {inst} {
  set passes {}
  set checks {}
  foreach entry [arc_roles $inst] {
    lassign $entry from role
    if {$role eq "combinational"} {
      lappend passes $from
    } elseif {$role eq "setup"} {
      lappend checks $from
    }
  }
  foreach from $passes {
    if {$from in $checks} {
      return 1
    }
  }
  return 0
}

proc is_repeater {inst} {
  set cell [liberty_cell $inst]
  if {$cell eq "NULL" || $cell eq ""} {
    return 0
  }
  return [expr {[$cell is_buffer] || [$cell is_inverter]}]
}

# a cell with no signal input drives a constant
proc is_tie {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 0 && $outputs == 1}]
}

proc is_antenna {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# --------------------------------------------------------------------------
# Netlist queries
# --------------------------------------------------------------------------

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the output pin or input port that drives a net, as {kind object}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {none {}}
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Follows a net back through buffers and inverters to the first other
# driver, as {kind object}.
proc source_of {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind ne "pin" || ![is_repeater [$driver getInst]]} {
      return [list $kind $driver]
    }
    set net [[lindex [input_pins [$driver getInst]] 0] getNet]
    if {$net eq "NULL"} {
      return {none {}}
    }
  }
  return {none {}}
}

# Follows a net forward through buffers and inverters to the pins and
# ports that it finally reaches.
proc sinks_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_antenna [$iterm getInst]]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[sinks_of [$output getNet]]
        }
      }
    } else {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

proc describe {kind object} {
  switch $kind {
    pin     { return "[pin_name $object] ([[[$object getInst] getMaster] getName])" }
    port    { return "port [$object getName]" }
    default { return "nothing" }
  }
}

# Follows a clock back through the tree's buffers, inverters and gates to
# its port.
proc clock_root {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [$driver getName]
    }
    if {$kind ne "pin"} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    if {[is_repeater $inst]} {
      set next [lindex [input_pins $inst] 0]
    } elseif {[is_clock_gate $inst]} {
      set next [$inst findITerm CLK]
    }
    if {$next eq "" || $next eq "NULL" || [$next getNet] eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# --------------------------------------------------------------------------
# Spare flip-flops
# --------------------------------------------------------------------------

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [is_flop $inst]} {
    lappend spares $inst
  }
}
set spares [lsort -dictionary -index 0 [lmap inst $spares {list [$inst getName] $inst}]]

if {![llength $spares]} {
  puts "SPARE REPORT FAILED: no spare flip-flop (spare_* with a clock-to-output arc) in $::env(SPARE_DB)"
  exit 1
}

foreach entry $spares {
  lassign $entry name inst
  puts "$name ([[$inst getMaster] getName])"

  # clock leaf
  set clock [$inst findITerm CLK]
  set leaf  [expr {$clock eq "NULL" ? "NULL" : [$clock getNet]}]
  if {$leaf eq "NULL"} {
    puts "  clock  unconnected"
    miss "$name has no clock"
  } else {
    set fanout 0
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && ![is_antenna [$iterm getInst]]} {
        incr fanout
      }
    }
    incr fanout [llength [$leaf getBTerms]]
    lassign [net_driver $leaf] kind driver
    set root [clock_root $leaf]
    puts "  clock  leaf [$leaf getName], driver [describe $kind $driver],\
      fanout $fanout, root [expr {$root eq "" ? "none" : $root}]"

    if {$fanout > $fanout_limit} {
      miss "$name: clock leaf [$leaf getName] has a fanout of $fanout, over $fanout_limit"
    }
    if {$kind ne "pin" || !([is_repeater [$driver getInst]] || [is_clock_gate [$driver getInst]])} {
      miss "$name: clock leaf [$leaf getName] is driven by [describe $kind $driver],\
        not by a clock-tree buffer or gate"
    }
    if {$root eq ""} {
      miss "$name: clock leaf [$leaf getName] reaches no clock port"
    }
  }

  # tied data
  set data     [$inst findITerm D]
  set data_net [expr {$data eq "NULL" ? "NULL" : [$data getNet]}]
  if {$data_net eq "NULL"} {
    puts "  data   unconnected"
    miss "$name: data input is not tied"
  } elseif {[$data_net getSigType] in {POWER GROUND}} {
    puts "  data   on supply [$data_net getName]"
  } else {
    lassign [net_driver $data_net] kind driver
    puts "  data   from [describe $kind $driver]"
    if {$kind ne "pin" || ![is_tie [$driver getInst]]} {
      miss "$name: data input is driven by [describe $kind $driver], not tied"
    }
  }

  # scan chain neighbours
  set scan_data   [$inst findITerm SCD]
  set scan_enable [$inst findITerm SCE]
  set output      [$inst findITerm Q]
  if {$scan_data eq "NULL" || $scan_enable eq "NULL"} {
    miss "$name is no scan flip-flop"
    continue
  }

  set previous {none {}}
  if {[$scan_data getNet] ne "NULL"} {
    set previous [source_of [$scan_data getNet]]
  }
  lassign $previous kind driver
  puts "  scan   in from [describe $kind $driver]"
  set linked_in [expr {($kind eq "pin" && [is_flop [$driver getInst]]
                        && [[$driver getMTerm] getName] eq "Q")
                       || ($kind eq "port" && [string match scan_in* [$driver getName]])}]
  if {!$linked_in} {
    miss "$name: scan input comes from [describe $kind $driver], not from a chain"
  }

  set loads {}
  set linked_out 0
  if {[$output getNet] ne "NULL"} {
    foreach load [sinks_of [$output getNet]] {
      lassign $load kind object
      lappend loads [describe $kind $object]
      if {($kind eq "pin" && [[$object getMTerm] getName] eq "SCD")
          || ($kind eq "port" && [string match scan_out* [$object getName]])} {
        set linked_out 1
      }
    }
  }
  puts "  scan   out to [expr {[llength $loads] ? [join $loads {, }] : "nothing"}]"
  if {!$linked_out} {
    miss "$name: output feeds no scan input or scan port"
  }

  set enable {none {}}
  if {[$scan_enable getNet] ne "NULL"} {
    set enable [source_of [$scan_enable getNet]]
  }
  lassign $enable kind driver
  if {$kind ne "port" || [$driver getName] ne "scan_en"} {
    miss "$name: scan enable comes from [describe $kind $driver], not from scan_en"
  }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

if {$misses > 0} {
  puts "SPARE REPORT FAILED: $misses misses over [llength $spares] spare flip-flops"
  exit 1
}
puts "SPARE REPORT PASSED: [llength $spares] spare flip-flops"
exit 0
