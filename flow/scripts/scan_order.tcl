# ==========================================================================
# scan_order.tcl
# Scan chains re-ordered along the clock tree
# ==========================================================================

# Runs after the tree is built and before hold repair. The chains were
# stitched by location before the tree existed, so neighbours could hang
# on leaves far apart in insertion delay, and hold repair padded their scan
# data inputs. Only the scan data links change: each chain keeps its flops,
# its first and last flop and so its ports, and a synchronizer's first
# stage stays right before the register that it feeds.

set block [ord::get_db_block]

set chain_count 10

# --------------------------------------------------------------------------
# Netlist queries
# --------------------------------------------------------------------------

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Buffers and delay cells that an earlier repair put on a scan link. An
# inverter there would turn the shifted data, so a link through one is
# left as a fault for the chain trace.
proc is_scan_repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]]
}

# next scan data pin or scan_out port, through repeaters
proc scan_next {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    if {[$iterm isInputSignal] && [is_scan_repeater $inst]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set result [scan_next [$output getNet]]
        if {$result ne ""} {
          return $result
        }
      }
    }
  }
  return ""
}

# the flops of chain index, from scan_in to scan_out
proc scan_chain {block index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 115 "scan_in\[$index\] is not connected."
  }
  set flops {}
  set step [scan_next [$bterm getNet]]
  while {[lindex $step 0] eq "flop"} {
    set inst [lindex $step 1]
    lappend flops $inst
    if {[llength $flops] > 100000} {
      utl::error FLW 116 "Chain $index loops back on itself at [$inst getName]."
    }
    set output [[$inst findITerm Q] getNet]
    set step [expr {$output eq "NULL" ? "" : [scan_next $output]}]
  }
  if {$step ne [list port "scan_out\[$index\]"]} {
    utl::error FLW 116 "Chain $index does not trace from scan_in\[$index\] to scan_out\[$index\]\
      ([llength $flops] flops, then [expr {$step eq "" ? "nothing" : $step}])."
  }
  return $flops
}

# clock input net of a tree cell, empty at a port
proc clock_parent {net} {
  if {[llength [$net getBTerms]] > 0} {
    return ""
  }
  set driver [scan_net_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set inst  [$driver getInst]
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  return [$input getNet]
}

# driver location
proc net_location {net} {
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  set driver [scan_net_driver $net]
  if {$driver eq ""} {
    return {0 0}
  }
  return [[$driver getInst] getLocation]
}

# the net behind any repeaters that drive a net
proc repeater_source {net} {
  while {1} {
    set driver [scan_net_driver $net]
    if {$driver eq "" || ![is_scan_repeater [$driver getInst]]} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

# flop to flop distance along a chain
proc link_length {flops} {
  set length 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    lassign [[lindex $flops [expr {$index - 1}]] getLocation] x1 y1
    lassign [[lindex $flops $index] getLocation] x2 y2
    set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return $length
}

# leaf changes, and those outside the parent branch
proc leaf_changes {flops} {
  set changes 0
  set branches 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set previous [[[lindex $flops [expr {$index - 1}]] findITerm CLK] getNet]
    set current  [[[lindex $flops $index] findITerm CLK] getNet]
    if {$previous ne $current} {
      incr changes
      if {[clock_parent $previous] ne [clock_parent $current]} {
        incr branches
      }
    }
  }
  return [list $changes $branches]
}

# --------------------------------------------------------------------------
# Chains and their synchronizer pairs
# --------------------------------------------------------------------------

# A flop whose output also drives the next flop's data input, directly or
# through repeaters, may be a synchronizer's first stage, so the two move
# as one unit.
set chains [dict create]
set before [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  set flops [scan_chain $block $index]
  dict set before $index [list {*}[leaf_changes $flops] [link_length $flops]]
  set units {}
  set unit  {}
  for {set position 0} {$position < [llength $flops]} {incr position} {
    set inst [lindex $flops $position]
    set next [lindex $flops [expr {$position + 1}]]
    lappend unit $inst
    set output [[$inst findITerm Q] getNet]
    if {$next ne "" && [[$next findITerm D] getNet] ne "NULL"
        && [repeater_source [[$next findITerm D] getNet]] eq $output} {
      continue
    }
    lappend units $unit
    set unit {}
  }
  dict set chains $index $units
}

# --------------------------------------------------------------------------
# Leaves in tree order
# --------------------------------------------------------------------------

# tree nets above every chain flop's leaf
set ::scan_children [dict create]
set roots {}
dict for {index units} $chains {
  foreach unit $units {
    foreach inst $unit {
      set net [[$inst findITerm CLK] getNet]
      while {1} {
        set parent [clock_parent $net]
        if {$parent eq ""} {
          if {$net ni $roots} {
            lappend roots $net
          }
          break
        }
        if {[dict exists $::scan_children $parent] && $net in [dict get $::scan_children $parent]} {
          break
        }
        dict lappend ::scan_children $parent $net
        set net $parent
      }
    }
  }
}

# A walk down the tree that takes, at each branch, the child nearest to
# the last net visited numbers the leaves so that siblings come together.
set ::scan_rank [dict create]
proc visit_tree {net} {
  dict set ::scan_rank $net [dict size $::scan_rank]
  lassign [net_location $net] x y
  if {![dict exists $::scan_children $net]} {
    return [list $x $y]
  }
  set remaining [dict get $::scan_children $net]
  while {[llength $remaining] > 0} {
    set nearest ""
    foreach child $remaining {
      lassign [net_location $child] child_x child_y
      set distance [expr {abs($child_x - $x) + abs($child_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $child
        set nearest_distance $distance
      }
    }
    set remaining [lsearch -all -inline -not -exact $remaining $nearest]
    lassign [visit_tree $nearest] x y
  }
  return [list $x $y]
}

foreach root $roots {
  visit_tree $root
}

# --------------------------------------------------------------------------
# Order
# --------------------------------------------------------------------------

# Units are taken by the leaf of their first flop. The chain's first and
# last unit stay at its ends, with the rest of their leaves beside them;
# within a leaf each next unit is the nearest one to the last.
proc nearest_first {units x y} {
  set ordered {}
  while {[llength $units] > 0} {
    set best ""
    set best_index 0
    set index 0
    foreach unit $units {
      lassign [[lindex $unit 0] getLocation] unit_x unit_y
      set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set best_index $index
      }
      incr index
    }
    set unit [lindex $units $best_index]
    lappend ordered $unit
    set units [lreplace $units $best_index $best_index]
    lassign [[lindex $unit end] getLocation] x y
  }
  return $ordered
}

proc unit_leaf {unit} {
  return [[[lindex $unit 0] findITerm CLK] getNet]
}

set orders [dict create]
dict for {index units} $chains {
  if {[llength $units] < 3} {
    dict set orders $index [concat {*}$units]
    continue
  }
  set first [lindex $units 0]
  set last  [lindex $units end]
  set first_leaf [unit_leaf $first]
  set last_leaf  [unit_leaf $last]

  set groups [dict create]
  foreach unit [lrange $units 1 end-1] {
    dict lappend groups [unit_leaf $unit] $unit
  }
  set middle {}
  dict for {leaf members} $groups {
    if {$leaf ne $first_leaf && $leaf ne $last_leaf} {
      lappend middle [list [dict get $::scan_rank $leaf] $leaf]
    }
  }
  set leaves [list $first_leaf {*}[lmap entry [lsort -integer -index 0 $middle] {lindex $entry 1}]]
  if {$last_leaf ne $first_leaf} {
    lappend leaves $last_leaf
  }

  set order [list $first]
  lassign [[lindex $first end] getLocation] x y
  foreach leaf $leaves {
    if {![dict exists $groups $leaf]} {
      continue
    }
    foreach unit [nearest_first [dict get $groups $leaf] $x $y] {
      lappend order $unit
      lassign [[lindex $unit end] getLocation] x y
    }
  }
  lappend order $last
  dict set orders $index [concat {*}$order]
}

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------

# repeaters left without a load
proc remove_idle_repeaters {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [scan_net_driver $net]
    if {$driver eq "" || ![is_scan_repeater [$driver getInst]]} {
      return
    }
    set inst  [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# new links, each from the previous flop's output net
set moved 0
set removed_before [llength [$block getInsts]]
dict for {index flops} $orders {
  set idle {}
  for {set position 1} {$position < [llength $flops]} {incr position} {
    set source    [[[lindex $flops [expr {$position - 1}]] findITerm Q] getNet]
    set scan_data [[lindex $flops $position] findITerm SCD]
    set old       [$scan_data getNet]
    if {$old eq $source} {
      continue
    }
    $scan_data disconnect
    $scan_data connect $source
    lappend idle $old
    incr moved
  }
  foreach net $idle {
    remove_idle_repeaters $net
  }
}
set removed [expr {$removed_before - [llength [$block getInsts]]}]

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

# chains traced again against their members and ends
set dbu [$block getDbUnitsPerMicron]
set total_before 0
set total_after  0
set length_before 0
set length_after  0
for {set index 0} {$index < $chain_count} {incr index} {
  set flops [scan_chain $block $index]
  set expected [lsort [lmap inst [concat {*}[dict get $chains $index]] {$inst getName}]]
  set units [dict get $chains $index]
  if {[lsort [lmap inst $flops {$inst getName}]] ne $expected
      || [lindex $flops 0] ne [lindex $units 0 0] || [lindex $flops end] ne [lindex $units end end]} {
    utl::error FLW 117 "Chain $index lost or gained flops, or changed its ends, in the new order."
  }
  lassign [dict get $before $index] changes branches length
  lassign [leaf_changes $flops] new_changes new_branches
  incr total_before $changes
  incr total_after  $new_changes
  incr length_before $length
  incr length_after  [link_length $flops]
  utl::info FLW 118 "Chain $index: [llength $flops] flops on\
    [llength [lsort -unique [lmap inst $flops {[$inst findITerm CLK] getNet}]]] leaves,\
    leaf changes $changes before and $new_changes after, outside the parent branch\
    $branches before and $new_branches after."
}
utl::info FLW 119 "Scan order: $moved links moved, $removed idle repeaters removed,\
  leaf changes $total_before before and $total_after after."
utl::info FLW 120 [format "Scan links: %.1f mm before, %.1f mm after (flop to flop, Manhattan)." \
  [expr {$length_before / 1000.0 / $dbu}] [expr {$length_after / 1000.0 / $dbu}]]
