# ==========================================================================
# trim_limits.tcl
# Buffers for fanout misses and loaded macro outputs
# ==========================================================================

# Sourced by the trim stage after eco_limits.tcl. Run 27's sign-off found
# two drivers over the library's fanout of 8 (a limit buffer of the
# closure stage that took all ten loads of its driver, and a fanout
# buffer) and a record buffer's data output at 64.78 fF against 64 fF,
# which the stage's extraction read as 58.1 fF: sign-off takes the slow
# corner's wires at 1.12 times, and the record buffers are the macros
# whose outputs carry a capacitance limit. Each driver over its fanout
# hands the loads farthest from it to a buffer among them. The timer's
# net report cannot be read back here, so each record buffer output with
# a load 150 um or more away (that pin's load lay 222 um away) gets a
# buffer beside it.

set trim_buffer_cell   sg13g2_buf_8
set trim_macro_masters RM_IHPSG13_2P_*
set trim_macro_reach   150

proc trim_fanout_drivers {} {
  with_output_to_variable text {
    report_check_types -max_fanout -violators
  }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\d+\s+\d+\s+-?\d+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc trim_signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match -nocase *antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc trim_distance {iterm x y} {
  lassign [lrange [$iterm getAvgXY] 1 2] load_x load_y
  return [expr {abs($load_x - $x) + abs($load_y - $y)}]
}

set trim_fanout_buffers 0
foreach name [trim_fanout_drivers] {
  set iterm [limit_iterm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 320 "Driver $name over its fanout is not in the database."
  }
  set net [$iterm getNet]
  if {[$net getSigType] eq "CLOCK"} {
    continue
  }
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set ranked {}
  foreach load [trim_signal_loads $net] {
    lappend ranked [list [trim_distance $load $x $y] $load]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  set count [llength $ranked]
  set moved [expr {($count + 1) / 2}]
  if {$count - $moved + 1 > 8 || $moved > 8} {
    utl::error FLW 321 "Driver $name has $count loads, more than one buffer can share."
  }
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach entry [lrange $ranked 0 [expr {$moved - 1}]] {
    set load [lindex $entry 1]
    lappend loads [limit_sta_pin $load]
    lassign [lrange [$load getAvgXY] 1 2] load_x load_y
    set sum_x [expr {$sum_x + $load_x}]
    set sum_y [expr {$sum_y + $load_y}]
  }
  incr trim_fanout_buffers
  insert_buffer -buffer_cell $trim_buffer_cell -net [get_nets [$net getName]] -load_pins $loads \
    -location [list [ord::dbu_to_microns [expr {$sum_x / $moved}]] [ord::dbu_to_microns [expr {$sum_y / $moved}]]] \
    -buffer_name trim_fanout_buffer_$trim_fanout_buffers
  utl::info FLW 323 "Fanout buffer $trim_fanout_buffers takes $moved of the $count loads of $name."
}

set trim_macro_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match $trim_macro_masters [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set reach 0
    foreach load [trim_signal_loads $net] {
      set reach [expr {max($reach, [trim_distance $load $x $y])}]
    }
    if {[ord::dbu_to_microns $reach] < $trim_macro_reach} {
      continue
    }
    set sta_net [get_nets -of_objects [limit_sta_pin $iterm]]
    set loads {}
    foreach load [trim_signal_loads $net] {
      lappend loads [limit_sta_pin $load]
    }
    incr trim_macro_buffers
    insert_buffer -buffer_cell $trim_buffer_cell -net $sta_net -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name trim_macro_buffer_$trim_macro_buffers
    utl::info FLW 324 [format "Macro buffer %d beside %s/%s: loads up to %.0f um away." $trim_macro_buffers \
      [$inst getName] [[$iterm getMTerm] getName] [ord::dbu_to_microns $reach]]
  }
}
utl::info FLW 325 "$trim_fanout_buffers fanout buffers and $trim_macro_buffers macro output buffers."
