# ==========================================================================
# reset_tree.tcl
# Balanced buffer trees for the synchronized resets
# ==========================================================================

# repair_design buffers a synchronized reset like any other net. In run 11
# that gave the core reset chains up to eleven buffers deep, about 7 ns from
# the synchronizer to a RESET_B pin. Each reset of high fanout is rebuilt
# here as a tree of groups of eight, the kit's fanout limit, with each
# buffer at its group's centroid.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Hook scripts are sourced inside a procedure, so the settings that the
# procedures below read are global. Distances are in micrometres and loads
# in pF. The wire capacitance is the platform's signal estimate, and a
# buffer takes about 30 fF for each unit of its drive.
set reset_minimum          64
set ::reset_spacing        1000.0
set ::reset_wire_cap       0.173e-3
set ::reset_cells          {sg13g2_buf_2 0.06 sg13g2_buf_4 0.12 sg13g2_buf_8 0.24 sg13g2_buf_16 0.48}
set ::reset_obstacles      {}
set ::reset_capacitance    [dict create]
set ::reset_buffer_masters [dict create]
if {![info exists ::reset_count]} {
  set ::reset_count 0
}

proc reset_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc reset_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc reset_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::reset_buffer_masters $master]} {
    set cell [get_lib_cells -quiet $master]
    dict set ::reset_buffer_masters $master [expr {[llength $cell] && [get_property [lindex $cell 0] is_buffer]}]
  }
  return [dict get $::reset_buffer_masters $master]
}

proc reset_pin_capacitance {iterm} {
  set pin "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $::reset_capacitance $pin]} {
    dict set ::reset_capacitance $pin [get_property [lindex [get_lib_pins $pin] 0] capacitance]
  }
  return [dict get $::reset_capacitance $pin]
}

# buffers and sinks below a net, and the depth of its deepest sink
proc reset_collect {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[reset_is_buffer $inst] && [[reset_output $inst] getNet] ne "NULL"} {
      lappend ::reset_buffers [$inst getName]
      reset_collect [[reset_output $inst] getNet] [expr {$depth + 1}]
    } else {
      lappend ::reset_sinks $iterm
      set ::reset_depth [expr {max($::reset_depth, $depth)}]
    }
  }
}

# points {pin x y} split along their longer side into groups of eight
proc reset_groups {points} {
  set count [llength $points]
  if {$count <= 8} {
    return [list $points]
  }
  set groups [expr {($count + 7) / 8}]
  set split  [expr {round(double($count) * (($groups + 1) / 2) / $groups)}]
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  return [concat [reset_groups [lrange $sorted 0 [expr {$split - 1}]]] \
                 [reset_groups [lrange $sorted $split end]]]
}

# a point in microns moved off macros and hard blockages
proc reset_clear {x y} {
  for {set round 0} {$round < 4} {incr round} {
    set inside ""
    foreach box $::reset_obstacles {
      lassign $box x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        set inside $box
      }
    }
    if {$inside eq ""} {
      break
    }
    lassign $inside x1 y1 x2 y2
    set moves [list [list [expr {$x1 - 3}] $y [expr {$x - $x1}]] [list [expr {$x2 + 3}] $y [expr {$x2 - $x}]] \
                    [list $x [expr {$y1 - 3}] [expr {$y - $y1}]] [list $x [expr {$y2 + 3}] [expr {$y2 - $y}]]]
    lassign [lindex [lsort -real -index 2 $moves] 0] x y
  }
  return [list $x $y]
}

# smallest buffer for a load in pF
proc reset_cell {load} {
  foreach {cell limit} $::reset_cells {
    if {$load <= $limit} {
      return $cell
    }
  }
  return $cell
}

# one buffer ahead of pins of one net; returns the point {pin x y} of its input
proc reset_insert {iterms x y load} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster [reset_cell $load]]
  set number [incr ::reset_count]
  set buffer [odb::dbInst_create $block $master reset_buffer_$number]
  set net    [odb::dbNet_create $block reset_net_$number]
  set source [[lindex $iterms 0] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  lassign [reset_clear $x $y] x y
  $buffer setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  lappend ::reset_added $buffer
  return [list [$buffer findITerm A] $x $y]
}

# a chain of repeaters from a point back toward a parent within the spacing
proc reset_repeat {point x y} {
  lassign $point iterm end_x end_y
  set length [expr {abs($end_x - $x) + abs($end_y - $y)}]
  set stages [expr {int(ceil($length / $::reset_spacing))}]
  for {set stage [expr {$stages - 1}]} {$stage >= 1} {incr stage -1} {
    set iterm [lindex $point 0]
    set fraction [expr {double($stage) / $stages}]
    set point_x [expr {$x + $fraction * ($end_x - $x)}]
    set point_y [expr {$y + $fraction * ($end_y - $y)}]
    set load [expr {[reset_pin_capacitance $iterm] + $::reset_wire_cap * $length / $stages}]
    set point [reset_insert [list $iterm] $point_x $point_y $load]
    incr ::reset_repeaters
  }
  return $point
}

# --------------------------------------------------------------------------
# Reset nets
# --------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::reset_obstacles [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend ::reset_obstacles [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
}

# Each synchronizer's output passes the test bypass gate, and some resets
# are then combined with a peer domain's reset, so the nets that carry
# RESET_B trees are found by walking forward from the second stage through
# a few gates.
set roots {}
set built {}
set ::reset_added {}
foreach inst [$block getInsts] {
  if {![string match *reset*.stage2* [$inst getName]] || [reset_output $inst] eq ""} {
    continue
  }
  set front [list [[reset_output $inst] getNet]]
  for {set step 0} {$step < 6 && [llength $front]} {incr step} {
    set next {}
    foreach net $front {
      set ::reset_buffers {}
      set ::reset_sinks   {}
      set ::reset_depth   0
      reset_collect $net 0
      set registers 0
      foreach sink $::reset_sinks {
        set load [$sink getInst]
        if {[[$sink getMTerm] getName] eq "RESET_B"} {
          incr registers
        } elseif {![string match *df* [[$load getMaster] getName]] && [reset_output $load] ne ""} {
          lappend next [[reset_output $load] getNet]
        }
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$registers >= $reset_minimum && [lsearch -exact [lmap root $roots {lindex $root 0}] $driver] < 0} {
        lappend roots [list $driver $::reset_buffers $::reset_sinks $::reset_depth]
      }
    }
    set front $next
  }
}

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------

# The clock scripts before this one edit the database after their last
# estimate, and remove_buffers stops on such a state (EST-0104).
estimate_parasitics -placement

foreach root $roots {
  lassign $root driver buffers sinks depth
  set name [[$driver getNet] getName]

  # repair_design's buffers out
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  set net [$driver getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {$loads != [llength $sinks]} {
    utl::error FLW 210 "$name has $loads loads after removing its buffers, not [llength $sinks]."
  }

  # levels of groups of eight, bottom up
  set first [llength $::reset_added]
  set ::reset_repeaters 0
  set points [lmap iterm $sinks {list $iterm {*}[lmap value [lrange [$iterm getAvgXY] 1 2] {expr {double($value) / $dbu}}]}]
  set levels 0
  while {[llength $points] > 1} {
    incr levels
    set next {}
    foreach group [reset_groups $points] {
      set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
      set group [lmap point $group {reset_repeat $point $x $y}]
      set load 0.0
      foreach point $group {
        lassign $point iterm point_x point_y
        set load [expr {$load + [reset_pin_capacitance $iterm] + $::reset_wire_cap * (abs($point_x - $x) + abs($point_y - $y))}]
      }
      lappend next [reset_insert [lmap point $group {lindex $point 0}] $x $y $load]
    }
    set points $next
  }

  # The bypass gate is a small cell and may lie far from the top buffer,
  # so it drives a buffer beside itself and repeaters from there.
  lassign [lmap value [lrange [$driver getAvgXY] 1 2] {expr {double($value) / $dbu}}] x y
  set top [reset_repeat [lindex $points 0] $x $y]
  lassign $top iterm top_x top_y
  reset_insert [list $iterm] $x $y [expr {[reset_pin_capacitance $iterm] + $::reset_wire_cap * (abs($top_x - $x) + abs($top_y - $y))}]

  set cells [dict create]
  foreach buffer [lrange $::reset_added $first end] {
    dict incr cells [[$buffer getMaster] getName]
  }
  utl::info FLW 211 [format "%s: %d sinks, %d buffers removed (depth %d), %d added in %d levels with %d repeaters: %s." \
    $name [llength $sinks] [llength $buffers] $depth [expr {[llength $::reset_added] - $first}] $levels $::reset_repeaters $cells]
  lappend built [list $driver $sinks]
}

# --------------------------------------------------------------------------
# Placement and report
# --------------------------------------------------------------------------

# Only the new buffers move, so that the placement that the tree and the
# repairs were timed on stays as it was.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
foreach buffer $::reset_added {
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
foreach entry $built {
  lassign $entry driver sinks
  set start  [get_property [get_pins [reset_pin_name $driver]] arrival_max_rise]
  set delays {}
  set slacks {}
  foreach iterm $sinks {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      set pin [get_pins [reset_pin_name $iterm]]
      lappend delays [expr {[get_property $pin arrival_max_rise] - $start}]
      lappend slacks [get_property $pin slack_max]
    }
  }
  set delays [lsort -real $delays]
  utl::info FLW 212 [format "%s: RESET_B pins %.3f to %.3f ns after the gate, worst recovery slack %.3f ns." \
    [[$driver getNet] getName] [lindex $delays 0] [lindex $delays end] [tcl::mathfunc::min {*}$slacks]]
}
