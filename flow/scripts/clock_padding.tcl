# ==========================================================================
# clock_padding.tcl
# Early clock leaves delayed to their clock's mean
# ==========================================================================

# After the repeaters, taps and balanced gates, run 11's core clock
# registers still arrived from 3.60 to 4.42 ns, and the early ones are the
# bits of a bank whose neighbours sit on later leaves. Each leaf whose
# registers arrive more than pad_tolerance before the mean of their clock
# gets a chain of buffers ahead of its leaf buffer. A register that hangs
# on a branch net beside other tree cells gets its chain at its own pin.
# As with the gated groups, the first buffer measures the step and the
# rest of the chain follows from it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set pad_cell      sg13g2_buf_2
set pad_tolerance 0.05
set pad_limit     6
if {![info exists ::clock_pad_count]} {
  set ::clock_pad_count 0
}

proc pad_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pad_is_register_clock {iterm} {
  return [expr {[string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]
                && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc pad_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Units to pad: the input of a buffer that drives registers only, or the
# clock pin of a register on a net with other tree cells. Each unit keeps
# its registers and its clock.
proc pad_units {} {
  set block [ord::get_db_block]
  set units [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [pad_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers {}
    set other 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[pad_is_register_clock $load]} {
        lappend registers $load
      } elseif {![string match clkload* [[$load getInst] getName]]} {
        incr other
      }
    }
    if {![llength $registers]} {
      continue
    }
    if {$other} {
      foreach register $registers {
        dict set units [pad_pin_name $register] [list $register [list $register]]
      }
    } else {
      set input [[$driver getInst] findITerm A]
      dict set units [pad_pin_name $input] [list $input $registers]
    }
  }
  return $units
}

# mean arrival of each unit's registers and of each clock, latest corner
proc pad_measure {units} {
  estimate_parasitics -placement
  set means [dict create]
  set sums  [dict create]
  dict for {name unit} $units {
    lassign $unit point registers
    set total 0.0
    set clock ""
    foreach register $registers {
      set pin [get_pins [pad_pin_name $register]]
      set arrival [get_property $pin arrival_max_rise]
      set total [expr {$total + $arrival}]
      set clock [get_name [lindex [get_property $pin clocks] 0]]
      dict update sums $clock entry {
        lassign [expr {[info exists entry] ? $entry : {0.0 0}}] sum count
        set entry [list [expr {$sum + $arrival}] [expr {$count + 1}]]
      }
    }
    dict set means $name [list [expr {$total / [llength $registers]}] $clock]
  }
  dict for {clock entry} $sums {
    lassign $entry sum count
    dict set means clock:$clock [expr {$sum / $count}]
  }
  return $means
}

proc pad_insert {point} {
  set net [$point getNet]
  lassign [$point getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::pad_cell_name -net [get_nets [$net getName]] \
    -load_pins [get_pins [pad_pin_name $point]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkpad_[incr ::clock_pad_count]
  [$point getNet] setSigType CLOCK
}

set ::pad_cell_name $pad_cell
set_propagated_clock [all_clocks]
set units [pad_units]
set means [pad_measure $units]

# targets are the clock means before padding
set targets [dict create]
dict for {key value} $means {
  if {[string match clock:* $key]} {
    dict set targets $key $value
  }
}
proc pad_short {means targets name} {
  lassign [dict get $means $name] mean clock
  return [expr {[dict get $targets clock:$clock] - $mean}]
}

# first round: one buffer for each early unit, which measures a step
set early {}
dict for {name unit} $units {
  if {[pad_short $means $targets $name] > $pad_tolerance} {
    pad_insert [lindex $unit 0]
    lappend early $name
  }
}
set after [pad_measure $units]
set added [llength $early]

# second round: the rest of each chain by the measured step
set steps [dict create]
foreach name $early {
  set step [expr {[lindex [dict get $after $name] 0] - [lindex [dict get $means $name] 0]}]
  if {$step < 0.02} {
    set step 0.02
  }
  dict set steps $name $step
  set more [expr {min(round([pad_short $after $targets $name] / $step), $pad_limit - 1)}]
  for {set i 0} {$i < $more} {incr i} {
    pad_insert [lindex [dict get $units $name] 0]
    incr added
  }
}

# last round: one buffer more where a unit still lies more than half a
# step early
set final [pad_measure $units]
foreach name $early {
  if {[pad_short $final $targets $name] > 0.5 * [dict get $steps $name]} {
    pad_insert [lindex [dict get $units $name] 0]
    incr added
  }
}
set final [pad_measure $units]

dict for {key value} $targets {
  set low 1e9
  dict for {name unit} $units {
    lassign [dict get $final $name] mean clock
    if {"clock:$clock" eq $key} {
      set low [expr {min($low, $mean)}]
    }
  }
  utl::info FLW 205 [format "%s: leaf means from %.3f ns, clock mean %.3f ns (was %.3f)." \
    [string range $key 6 end] $low [dict get $final $key] $value]
}
utl::info FLW 206 "Inserted $added buffers ahead of [llength $early] early clock leaves."

global_connect
detailed_placement
