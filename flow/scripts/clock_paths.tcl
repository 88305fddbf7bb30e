# ==========================================================================
# clock_paths.tcl
# Clock wire paths around macros and hard blockages
# ==========================================================================

# No signal crosses a macro row vertically, so the global router takes a
# clock wire across a row round it: in run 11 such nets were routed at
# three to four times their straight length, which placement parasitics
# never saw. The clock scripts therefore measure a wire along the shortest
# path found here, of one bend or of two bends beside an obstacle.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Hook scripts are sourced inside a procedure, so the obstacles and the
# settings that the procedures below read are global.
set ::path_clearance [expr {10 * $dbu}]
set ::path_detour    [expr {100 * $dbu}]

# obstacles
set ::path_obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::path_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend ::path_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# lines beside the obstacles where a path can turn
set core [$block getCoreArea]
set ::path_columns {}
set ::path_rows    {}
foreach box $::path_obstacles {
  lassign $box x1 y1 x2 y2
  foreach x [list [expr {$x1 - $::path_clearance}] [expr {$x2 + $::path_clearance}]] {
    if {$x > [$core xMin] && $x < [$core xMax]} {
      lappend ::path_columns $x
    }
  }
  foreach y [list [expr {$y1 - $::path_clearance}] [expr {$y2 + $::path_clearance}]] {
    if {$y > [$core yMin] && $y < [$core yMax]} {
      lappend ::path_rows $y
    }
  }
}
set ::path_columns [lsort -integer -unique $::path_columns]
set ::path_rows    [lsort -integer -unique $::path_rows]

proc path_clear {points} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set low_x  [expr {min($ax, $bx)}]
    set high_x [expr {max($ax, $bx)}]
    set low_y  [expr {min($ay, $by)}]
    set high_y [expr {max($ay, $by)}]
    foreach box $::path_obstacles {
      lassign $box x1 y1 x2 y2
      if {$low_x < $x2 && $high_x > $x1 && $low_y < $y2 && $high_y > $y1} {
        return 0
      }
    }
  }
  return 1
}

proc path_length {points} {
  set length 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

# a point inside an obstacle, such as a macro's clock pin, moved out to
# the nearest edge
proc path_outside {point} {
  lassign $point x y
  foreach box $::path_obstacles {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set edges [list [list [expr {$x - $x1}] [expr {$x1 - 1}] $y] [list [expr {$x2 - $x}] [expr {$x2 + 1}] $y] \
                      [list [expr {$y - $y1}] $x [expr {$y1 - 1}]] [list [expr {$y2 - $y}] $x [expr {$y2 + 1}]]]
      return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
    }
  }
  return $point
}

# the shortest clear path between two points, as a list of corners, or
# empty when neither an L nor a detour through one line beside an
# obstacle is clear
proc clock_path {from to} {
  set start [path_outside $from]
  set end   [path_outside $to]
  set head  [expr {$start eq $from ? {} : [list $from]}]
  set tail  [expr {$end eq $to ? {} : [list $to]}]
  lassign $start x1 y1
  lassign $end x2 y2
  foreach corner [list [list $x2 $y1] [list $x1 $y2]] {
    set points [list $start $corner $end]
    if {[path_clear $points]} {
      return [concat $head $points $tail]
    }
  }
  set best {}
  set best_length 0
  foreach x $::path_columns {
    set points [list $start [list $x $y1] [list $x $y2] $end]
    set length [path_length $points]
    if {(![llength $best] || $length < $best_length) && [path_clear $points]} {
      set best $points
      set best_length $length
    }
  }
  foreach y $::path_rows {
    set points [list $start [list $x1 $y] [list $x2 $y] $end]
    set length [path_length $points]
    if {(![llength $best] || $length < $best_length) && [path_clear $points]} {
      set best $points
      set best_length $length
    }
  }
  if {![llength $best]} {
    return {}
  }
  return [concat $head $best $tail]
}

# length of the clear path, or of the L when there is none
proc clock_reach {from to} {
  set points [clock_path $from $to]
  if {![llength $points]} {
    set points [list $from [list [lindex $to 0] [lindex $from 1]] $to]
  }
  return [path_length $points]
}

# whether a wire must go round an obstacle by more than path_detour
proc clock_detoured {from to} {
  set straight [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  return [expr {[clock_reach $from $to] - $straight > $::path_detour}]
}

# a point at a given distance along a path
proc path_point {points distance} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$distance <= $length || $b eq [lindex $points end]} {
      set fraction [expr {$length > 0 ? min(1.0, double($distance) / $length) : 0.0}]
      return [list [expr {$ax + $fraction * ($bx - $ax)}] [expr {$ay + $fraction * ($by - $ay)}]]
    }
    set distance [expr {$distance - $length}]
  }
}

# whether the clock of a pin goes round an obstacle anywhere between its
# root (a port or a gate) and the pin
proc clock_round {iterm} {
  set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {![info exists ::path_round($key)]} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      set ::path_round($key) 0
    } elseif {[clock_detoured [lrange [$driver getAvgXY] 1 2] [lrange [$iterm getAvgXY] 1 2]]} {
      set ::path_round($key) 1
    } elseif {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set ::path_round($key) [clock_round [[$driver getInst] findITerm A]]
    } else {
      set ::path_round($key) 0
    }
  }
  return $::path_round($key)
}
