# ==========================================================================
# clock_taps.tcl
# Late clock subtrees fed from taps nearer their root
# ==========================================================================

# The tree builder routes some branches a long way round: in run 10's tree
# about 200 registers of port 1's writer and bank control got the core
# clock up to 1.2 ns after the free registers' mean, through 38 buffers
# that run north to the root and back south through channel 1. Each such
# subtree is fed instead from the latest net of its own root that can
# still reach it in time, so that a gated subtree stays behind its gate.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Hook scripts are sourced inside a procedure, so the settings that the
# procedures below read are global. Once far leaves have moved, a late
# subtree can be a single leaf cluster, so the smallest one tapped is 8.
set ::tap_cell      sg13g2_buf_16
set ::tap_threshold 0.30
set ::tap_spread    0.35
set ::tap_minimum   8
set tap_tolerance   0.10
set tap_limit       8
set tap_spacing     150

# A chain stage of 150 um measured 0.12 ns, so 0.13 ns plans each chain
# to arrive early, and padding at its end makes up the rest.
set tap_step        0.13
if {![info exists ::clock_tap_count]} {
  set ::clock_tap_count 0
}

proc tap_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tap_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tap_pin {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# latest arrival at a database pin
proc tap_arrival {iterm} {
  return [get_property [get_pins [tap_pin $iterm]] arrival_max_rise]
}

# clock nets joined through buffers, registers at each net, latest corner
proc tap_measure {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  array unset ::tap_children
  array unset ::tap_registers
  array unset ::tap_parent
  array unset ::tap_summary
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set name [$net getName]
    set ::tap_children($name) {}
    set ::tap_registers($name) {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst   [$load getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$load getMTerm] getName]
      if {[string match sg13g2_buf_* $master] && $pin eq "A"} {
        set output [[tap_output $inst] getNet]
        if {$output ne "NULL"} {
          lappend ::tap_children($name) [$output getName]
          set ::tap_parent([$output getName]) $name
        }
      } elseif {[string match sg13g2_*df* $master] && $pin eq "CLK"} {
        lappend ::tap_registers($name) [tap_arrival $load]
      }
    }
  }
}

# register count, sum, earliest and latest arrival below a net
proc tap_stats {name} {
  if {[info exists ::tap_summary($name)]} {
    return $::tap_summary($name)
  }
  set count 0
  set sum   0.0
  set low   1e9
  set high  -1e9
  foreach arrival $::tap_registers($name) {
    incr count
    set sum  [expr {$sum + $arrival}]
    set low  [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  foreach child $::tap_children($name) {
    if {![info exists ::tap_children($child)]} {
      continue
    }
    lassign [tap_stats $child] child_count child_sum child_low child_high
    incr count $child_count
    set sum  [expr {$sum + $child_sum}]
    set low  [expr {min($low, $child_low)}]
    set high [expr {max($high, $child_high)}]
  }
  set ::tap_summary($name) [list $count $sum $low $high]
  return $::tap_summary($name)
}

proc tap_mean {name} {
  lassign [tap_stats $name] count sum
  return [expr {$sum / $count}]
}

proc tap_root {name} {
  while {[info exists ::tap_parent($name)]} {
    set name $::tap_parent($name)
  }
  return $name
}

proc tap_inside {name top} {
  while {1} {
    if {$name eq $top} {
      return 1
    }
    if {![info exists ::tap_parent($name)]} {
      return 0
    }
    set name $::tap_parent($name)
  }
}

# late subtrees below a net, topmost first
proc tap_late {name reference} {
  set found {}
  foreach child $::tap_children($name) {
    if {![info exists ::tap_children($child)]} {
      continue
    }
    lassign [tap_stats $child] count sum low high
    if {$count == 0} {
      continue
    }
    set late [expr {$sum / $count - $reference}]
    if {$count >= $::tap_minimum && $late > $::tap_threshold && $high - $low <= $::tap_spread} {
      lappend found $child
    } else {
      lappend found {*}[tap_late $child $reference]
    }
  }
  return $found
}

# mean of a root's registers outside the given subtrees
proc tap_reference {root excluded} {
  lassign [tap_stats $root] count sum
  foreach name $excluded {
    if {[tap_root $name] eq $root} {
      lassign [tap_stats $name] part_count part_sum
      incr count -$part_count
      set sum [expr {$sum - $part_sum}]
    }
  }
  return [expr {$sum / $count}]
}

# where a net's signal starts: its driver or its port
proc tap_origin {net} {
  set driver [tap_driver $net]
  if {$driver ne ""} {
    return [lrange [$driver getAvgXY] 1 2]
  }
  if {![llength [$net getBTerms]]} {
    return ""
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tap_source_arrival {net} {
  set driver [tap_driver $net]
  if {$driver eq ""} {
    return 0.0
  }
  return [tap_arrival $driver]
}

proc tap_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# an L-shaped path between two points that crosses no macro or hard
# blockage, as a list of corners, or empty
proc tap_path {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  foreach corner [list [list $x2 $y1] [list $x1 $y2]] {
    set clear 1
    foreach segment [list [list $x1 $y1 {*}$corner] [list {*}$corner $x2 $y2]] {
      lassign $segment ax ay bx by
      set low_x  [expr {min($ax, $bx)}]
      set high_x [expr {max($ax, $bx)}]
      set low_y  [expr {min($ay, $by)}]
      set high_y [expr {max($ay, $by)}]
      foreach box $::tap_obstacles {
        lassign $box box_x1 box_y1 box_x2 box_y2
        if {$low_x < $box_x2 && $high_x > $box_x1 && $low_y < $box_y2 && $high_y > $box_y1} {
          set clear 0
        }
      }
    }
    if {$clear} {
      return [list $from $corner $to]
    }
  }
  return {}
}

# a point at a given distance along a path
proc tap_point {path distance} {
  foreach {a b} [list {*}[lrange $path 0 1] {*}[lrange $path 1 2]] {
    lassign $a ax ay
    lassign $b bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$distance <= $length || $b eq [lindex $path end]} {
      set fraction [expr {$length > 0 ? min(1.0, double($distance) / $length) : 0.0}]
      return [list [expr {$ax + $fraction * ($bx - $ax)}] [expr {$ay + $fraction * ($by - $ay)}]]
    }
    set distance [expr {$distance - $length}]
  }
}

# one buffer ahead of a load pin, centred on a point in database units
proc tap_insert {load point} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::tap_cell]
  set number [incr ::clock_tap_count]
  set buffer [odb::dbInst_create $block $master clktap_$number]
  set net    [odb::dbNet_create $block clktapnet_$number]
  $net setSigType CLOCK
  set old [$load getNet]
  $load disconnect
  $load connect $net
  [$buffer findITerm A] connect $old
  [$buffer findITerm X] connect $net
  lassign $point x y
  $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# Late subtrees
# --------------------------------------------------------------------------

set_propagated_clock [all_clocks]
tap_measure

set tap_obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend tap_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend tap_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ::tap_obstacles $tap_obstacles

set roots {}
foreach name [array names ::tap_children] {
  if {![info exists ::tap_parent($name)] && [lindex [tap_stats $name] 0] > 0} {
    lappend roots $name
  }
}

set late {}
foreach root [lsort $roots] {
  lappend late {*}[tap_late $root [tap_mean $root]]
}

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

set taps {}
set added 0
foreach name $late {
  set root      [tap_root $name]
  set reference [tap_reference $root $late]
  set input     [[[tap_driver [$block findNet $name]] getInst] findITerm A]
  set target    [expr {[tap_arrival $input] - ([tap_mean $name] - $reference)}]
  set end       [lrange [$input getAvgXY] 1 2]

  # the latest net of the same root that reaches the subtree in time
  set source ""
  set best   -1.0
  foreach candidate [array names ::tap_children] {
    if {[tap_root $candidate] ne $root || [lindex [tap_stats $candidate] 0] == 0} {
      continue
    }
    set net [$block findNet $candidate]
    if {[tap_loads $net] >= $tap_limit} {
      continue
    }
    set inside 0
    foreach other $late {
      if {[tap_inside $candidate $other]} {
        set inside 1
      }
    }
    if {$inside} {
      continue
    }
    set arrival [tap_source_arrival $net]
    if {$arrival <= $best} {
      continue
    }
    set origin [tap_origin $net]
    if {$origin eq ""} {
      continue
    }
    set path [tap_path $origin $end]
    if {![llength $path]} {
      continue
    }
    lassign $origin x1 y1
    lassign $end x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set stages [expr {max(1, int(ceil(double($length) / ($tap_spacing * $dbu))))}]
    if {$arrival + $stages * $tap_step > $target} {
      continue
    }
    set source  $candidate
    set best    $arrival
    set route   $path
    set count   $stages
    set span    $length
  }
  if {$source eq ""} {
    utl::warn FLW 190 "No net of $root reaches $name in time; it is left alone."
    continue
  }

  # cut the subtree off and chain it to the source
  $input disconnect
  $input connect [$block findNet $source]
  for {set stage 1} {$stage <= $count} {incr stage} {
    tap_insert $input [tap_point $route [expr {$span * ($stage - 1) / $count}]]
    incr added
  }
  lappend taps [list $name $root $input [tap_mean $name] $source]
  utl::info FLW 191 [format "%s: %d registers at %.3f ns, %s at %.3f ns, tapped from %s with %d buffers." \
    $name [lindex [tap_stats $name] 0] [tap_mean $name] $root $reference $source $count]
}

# buffers of the old paths left without a load
set removed 1
set idle 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [tap_output $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK" || [tap_loads $net] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  incr idle $removed
}

# --------------------------------------------------------------------------
# Padding
# --------------------------------------------------------------------------

# Each chain is planned to arrive early. One buffer at its end measures a
# step, the rest follow from it, and a last round adds one more where a
# subtree still lies more than half a step early.
proc tap_early {entry} {
  lassign $entry name root input
  set late {}
  foreach other $::tap_entries {
    lappend late [lindex $other 0]
  }
  return [expr {[tap_reference $root $late] - [tap_mean $name]}]
}

set ::tap_entries $taps
tap_measure
set padded {}
set steps [dict create]
foreach entry $taps {
  lassign $entry name root input
  if {[tap_early $entry] > $tap_tolerance} {
    dict set steps $name [tap_early $entry]
    tap_insert $input [lrange [$input getAvgXY] 1 2]
    lappend padded $entry
    incr added
  }
}

tap_measure
foreach entry $padded {
  lassign $entry name root input
  set step [expr {max(0.02, [dict get $steps $name] - [tap_early $entry])}]
  dict set steps $name $step
  set more [expr {round([tap_early $entry] / $step)}]
  for {set i 0} {$i < $more} {incr i} {
    tap_insert $input [lrange [$input getAvgXY] 1 2]
    incr added
  }
}

tap_measure
foreach entry $padded {
  lassign $entry name root input
  if {[tap_early $entry] > 0.5 * [dict get $steps $name]} {
    tap_insert $input [lrange [$input getAvgXY] 1 2]
    incr added
  }
}

tap_measure
foreach entry $taps {
  lassign $entry name root input was
  lassign [tap_stats $name] count sum low high
  utl::info FLW 192 [format "%s: %d registers at %.3f ns (%.3f to %.3f, was %.3f), %s at %.3f ns." \
    $name $count [tap_mean $name] $low $high $was $root [expr {[tap_mean $name] + [tap_early $entry]}]]
}
utl::info FLW 193 "Inserted $added buffers in [llength $taps] clock taps, removed $idle idle clock buffers."

global_connect
detailed_placement
