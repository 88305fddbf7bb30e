# ==========================================================================
# clock_balance.tcl
# Gated branches delayed to their clock's free branch
# ==========================================================================

# The tree builder balanced each clock gate's subtree coarsely against the
# free registers: in run 9's tree the core clock's free registers arrived at
# 4.85 ns on average and the gated groups at 3.81 to 4.58 ns (placement
# parasitics, latest corner). Each gated group whose mean lies more than
# the tolerance before its clock's free registers gets a chain of buffers in
# front of its gate's clock pin. The first buffer of each chain measures
# what one adds; the rest of the chain follows from it, and a last round
# adds or keeps buffers by the measured means. A group that arrives late
# is first fed from an earlier net. Groups behind a gate that is itself
# gated are reported and left alone.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set balance_cell      sg13g2_buf_2
set balance_tolerance 0.10
set balance_limit     16
if {![info exists ::clock_balance_count]} {
  set ::clock_balance_count 0
}

# the net at the top of a chain of buffers, and the instance that drives it
proc balance_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [list $net $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# mean clock arrival at the registers of each root net, latest corner
proc balance_means {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set sums [dict create]
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"
        || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [balance_root [$clock getNet]] root driver
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    dict update sums [$root getName] entry {
      lassign [expr {[info exists entry] ? $entry : {0.0 0}}] sum count
      set entry [list [expr {$sum + $arrival}] [expr {$count + 1}]]
    }
  }
  set means [dict create]
  dict for {name entry} $sums {
    lassign $entry sum count
    dict set means $name [list [expr {$sum / $count}] $count]
  }
  return $means
}

# the gate's clock input: its input on a clock net
proc gate_clock_input {gate} {
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

proc add_balance_buffer {gate} {
  set input [gate_clock_input_any $gate]
  lassign [$gate getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::balance_cell_name -net [get_nets [[$input getNet] getName]] \
    -load_pins [get_pins "[$gate getName]/[[$input getMTerm] getName]"] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbal_[incr ::clock_balance_count]
  [[gate_clock_input_any $gate] getNet] setSigType CLOCK
}

# the gate's clock input after an insertion, found by its pin name
proc gate_clock_input_any {gate} {
  return [$gate findITerm $::gate_clock_pin([[$gate getMaster] getName])]
}

set ::balance_cell_name $balance_cell
set_propagated_clock [all_clocks]
set means [balance_means]

# gated groups and the free group of their clock
set gates {}
dict for {name entry} $means {
  set net [$block findNet $name]
  lassign [balance_root $net] root gate
  if {$gate eq ""} {
    continue
  }
  set input [gate_clock_input $gate]
  if {$input eq ""} {
    utl::warn FLW 180 "Clock gate [$gate getName] has no clock input; its group is left alone."
    continue
  }
  set ::gate_clock_pin([[$gate getMaster] getName]) [[$input getMTerm] getName]
  lassign [balance_root [$input getNet]] upper upper_gate
  if {$upper_gate ne ""} {
    utl::warn FLW 181 "Clock gate [$gate getName] lies behind [$upper_gate getName]; its group is left alone."
    continue
  }
  if {![dict exists $means [$upper getName]]} {
    utl::warn FLW 182 "Clock [$upper getName] has no free registers; [$gate getName]'s group is left alone."
    continue
  }
  lappend gates [list $gate $name [$upper getName]]
}

proc balance_need {means group free} {
  return [expr {[lindex [dict get $means $free] 0] - [lindex [dict get $means $group] 0]}]
}

# --------------------------------------------------------------------------
# Late groups
# --------------------------------------------------------------------------

# Buffers can only delay a group. The gate of a group that arrives more
# than the tolerance after its free registers moves to the latest net of
# the same clock that arrives early enough, has room, and reaches the gate
# along a clear path (clock_paths.tcl) from a driver whose own clock goes
# round no macro row. The rounds below then delay it to the free mean.
set balance_reach [expr {500 * $dbu}]
set feeds {}
foreach net [$block getNets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {[$net getSigType] eq "CLOCK" && $driver ne ""
      && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    lappend feeds [list $net $driver [lrange [$driver getAvgXY] 1 2]]
  }
}

set refed 0
foreach entry $gates {
  lassign $entry gate group free
  set late [expr {-[balance_need $means $group $free]}]
  if {$late <= $balance_tolerance} {
    continue
  }
  set input  [gate_clock_input $gate]
  set place  [lrange [$input getAvgXY] 1 2]
  set wanted [expr {[get_property [get_pins [$gate getName]/[[$input getMTerm] getName]] arrival_max_rise] - $late}]
  set best   ""
  foreach feed $feeds {
    lassign $feed net driver origin
    if {abs([lindex $origin 0] - [lindex $place 0]) + abs([lindex $origin 1] - [lindex $place 1]) > $balance_reach} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set arrival [get_property [get_pins [[$driver getInst] getName]/X] arrival_max_rise]
    if {$loads >= 8 || $arrival > $wanted || ($best ne "" && $arrival <= $best_arrival)} {
      continue
    }
    if {[[lindex [balance_root $net] 0] getName] ne $free || [clock_detoured $origin $place]
        || [clock_reach $origin $place] > $balance_reach || [clock_round [[$driver getInst] findITerm A]]} {
      continue
    }
    set best $net
    set best_arrival $arrival
  }
  if {$best eq ""} {
    utl::warn FLW 189 [format "%s arrives %.3f ns after %s and no earlier net reaches its gate." $group $late $free]
    continue
  }
  utl::info FLW 194 [format "%s arrives %.3f ns after %s; its gate moves from %s to %s (%.3f ns)." \
    $group $late $free [[$input getNet] getName] [$best getName] $best_arrival]
  $input disconnect
  $input connect $best
  incr refed
}
if {$refed} {
  set means [balance_means]
}

# first round: one buffer for each early group, which measures a step
set early {}
foreach entry $gates {
  lassign $entry gate group free
  if {[balance_need $means $group $free] > $balance_tolerance} {
    add_balance_buffer $gate
    lappend early $entry
  }
}
set after [balance_means]
set added [llength $early]

# second round: the rest of each chain by the measured step
set steps [dict create]
foreach entry $early {
  lassign $entry gate group free
  set step [expr {[lindex [dict get $after $group] 0] - [lindex [dict get $means $group] 0]}]
  if {$step < 0.02} {
    set step 0.02
  }
  dict set steps [$gate getName] $step
  set more [expr {min(round([balance_need $after $group $free] / $step), $balance_limit - 1)}]
  for {set i 0} {$i < $more} {incr i} {
    add_balance_buffer $gate
    incr added
  }
}

# last round: one buffer more where a group still lies more than half a
# step early
set final [balance_means]
foreach entry $early {
  lassign $entry gate group free
  if {[balance_need $final $group $free] > 0.5 * [dict get $steps [$gate getName]]} {
    add_balance_buffer $gate
    incr added
  }
}
if {[llength $early]} {
  set final [balance_means]
}

foreach entry $gates {
  lassign $entry gate group free
  utl::info FLW 183 [format "%s: %d registers at %.3f ns, free %s at %.3f ns (was %.3f)." \
    $group [lindex [dict get $final $group] 1] [lindex [dict get $final $group] 0] \
    $free [lindex [dict get $final $free] 0] [lindex [dict get $means $group] 0]]
}
utl::info FLW 184 "Inserted $added buffers ahead of [llength $early] clock gates."
