# ==========================================================================
# clock_repeaters.tcl
# Repeaters on clock nets that reach far
# ==========================================================================

# The tree builder hangs some leaf buffers and registers on branch points
# several hundred micrometres away, across macro rows, which leaves clock
# pins with slews of 0.4 to 0.5 ns at the typical corner. Each group of far
# loads gets a buffer at its centre, and a long wire to such a buffer gets
# repeaters, so that no clock net spans more than reach_um from its driver.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set reach_um    200
set group_um    100
set repeater    sg13g2_buf_16
set reach       [expr {$reach_um * $dbu}]
if {![info exists ::clock_repeater_count]} {
  set ::clock_repeater_count 0
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# --------------------------------------------------------------------------
# Far loads in groups
# --------------------------------------------------------------------------

set added 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [clock_driver $net]
  if {$driver eq ""} {
    continue
  }
  set origin [$driver getAvgXY]
  set origin [lrange $origin 1 2]
  set groups [dict create]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set place [lrange [$load getAvgXY] 1 2]
    if {[distance $origin $place] <= $reach} {
      continue
    }
    set key [list [expr {[lindex $place 0] / ($group_um * $dbu)}] [expr {[lindex $place 1] / ($group_um * $dbu)}]]
    dict lappend groups $key [list $load {*}$place]
  }
  set index 0
  dict for {key loads} $groups {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach entry $loads {
      lassign $entry load x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [get_pins [pin_name $load]]
    }
    set count [llength $loads]
    set x [expr {double($sum_x) / $count / $dbu}]
    set y [expr {double($sum_y) / $count / $dbu}]
    insert_buffer -buffer_cell $repeater -net [get_nets [$net getName]] -load_pins $pins \
      -location [list $x $y] -buffer_name clkrep_[incr ::clock_repeater_count]
    incr added
  }
}
utl::info FLW 140 "Inserted $added clock buffers beside far load groups."

# --------------------------------------------------------------------------
# Repeaters on long single wires
# --------------------------------------------------------------------------

set repeated 1
set rounds 0
while {$repeated && $rounds < 8} {
  set repeated 0
  incr rounds
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [clock_driver $net]
    if {$driver eq ""} {
      continue
    }
    set origin [lrange [$driver getAvgXY] 1 2]
    set far ""
    set far_distance 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set place [lrange [$load getAvgXY] 1 2]
      set d [distance $origin $place]
      if {$d > $far_distance} {
        set far_distance $d
        set far [list $load {*}$place]
      }
    }
    if {$far_distance <= $reach || [llength [$net getITerms]] != 2} {
      continue
    }
    lassign $far load x y
    set x [expr {([lindex $origin 0] + $x) / 2.0 / $dbu}]
    set y [expr {([lindex $origin 1] + $y) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $repeater -net [get_nets [$net getName]] \
      -load_pins [get_pins [pin_name $load]] -location [list $x $y] \
      -buffer_name clkrep_[incr ::clock_repeater_count]
    incr repeated
  }
  utl::info FLW 141 "Round $rounds: $repeated repeaters on long clock wires."
}

global_connect
detailed_placement
