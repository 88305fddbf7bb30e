# ==========================================================================
# clock_repeaters.tcl
# Repeaters on clock nets that reach far
# ==========================================================================

# The tree builder hangs some leaf buffers and registers on branch points
# several hundred micrometres away, across macro rows, which leaves clock
# pins with slews of 0.4 to 0.5 ns at the typical corner. Each group of far
# loads gets a buffer at its centre, and a long wire to any load gets
# repeaters along its path, so that no clock wire runs more than reach_um
# from its driver. Reach is measured along the path round the macros
# (clock_paths.tcl), which is where the wire will be routed.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set reach_um    200
set chain_um    400
set group_um    100
set repeater    sg13g2_buf_16
set reach       [expr {$reach_um * $dbu}]
set chain       [expr {$chain_um * $dbu}]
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
    if {[clock_reach $origin $place] <= $reach} {
      continue
    }
    set key [list [expr {[lindex $place 0] / ($group_um * $dbu)}] [expr {[lindex $place 1] / ($group_um * $dbu)}]]
    dict lappend groups $key [list $load {*}$place]
  }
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
    set buffer [insert_buffer -buffer_cell $repeater -net [get_nets [$net getName]] -load_pins $pins \
      -location [list $x $y] -buffer_name clkrep_[incr ::clock_repeater_count]]
    [[[$block findInst [get_full_name $buffer]] findITerm X] getNet] setSigType CLOCK
    incr added
  }
}
utl::info FLW 140 "Inserted $added clock buffers beside far load groups."

# --------------------------------------------------------------------------
# Repeaters along long wires
# --------------------------------------------------------------------------

# Every load beyond reach gets a chain of evenly spaced repeaters along its
# path, placed from the load back towards the driver. Stages are up to
# chain_um long, and more are used until each stage has a clear L between
# its ends, so that its placement parasitics follow the route. Stages of
# 200 um made far leaves up to 0.3 ns later than one long wire would.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [clock_driver $net] ne ""} {
    lappend clock_nets $net
  }
}

set repeated 0
set chains 0
foreach net $clock_nets {
  set origin [lrange [[clock_driver $net] getAvgXY] 1 2]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set place  [lrange [$load getAvgXY] 1 2]
    set points [clock_path $origin $place]
    set found  [llength $points]
    if {!$found} {
      set points [list $origin [list [lindex $place 0] [lindex $origin 1]] $place]
    }
    set length [path_length $points]
    if {$length <= $reach} {
      continue
    }
    set stages [expr {int(ceil(double($length) / $chain))}]
    while {$found && $stages < 16} {
      set ends [list [path_outside $origin]]
      for {set stage 1} {$stage < $stages} {incr stage} {
        lappend ends [lmap value [path_point $points [expr {$length * $stage / $stages}]] {expr {round($value)}}]
      }
      lappend ends [path_outside $place]
      set clear 1
      foreach a [lrange $ends 0 end-1] b [lrange $ends 1 end] {
        set corner [list [lindex $b 0] [lindex $a 1]]
        set other  [list [lindex $a 0] [lindex $b 1]]
        if {![path_clear [list $a $corner $b]] && ![path_clear [list $a $other $b]]} {
          set clear 0
        }
      }
      if {$clear} {
        break
      }
      incr stages
    }
    set pin [pin_name $load]
    for {set stage [expr {$stages - 1}]} {$stage >= 1} {incr stage -1} {
      lassign [path_point $points [expr {$length * $stage / $stages}]] x y
      set buffer [insert_buffer -buffer_cell $repeater -load_pins [get_pins $pin] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name clkrep_[incr ::clock_repeater_count]]
      set pin [get_full_name $buffer]/A
      [[[$block findInst [get_full_name $buffer]] findITerm X] getNet] setSigType CLOCK
      incr repeated
    }
    if {$stages > 1} {
      incr chains
    }
  }
}
utl::info FLW 141 "Inserted $repeated repeaters in $chains chains on long clock wires."

global_connect
detailed_placement
