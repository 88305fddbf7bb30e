# ==========================================================================
# clock_regions.tcl
# Core clock split by floorplan region, with its trunk
# ==========================================================================

# No clock wire can cross a macro row, but the tree builder balances on
# straight wires. Each region between the macro rows therefore gets a tree
# of its own, which the builder makes inside a box free of macros, and the
# trunk that feeds the regions runs in the channels on paths laid out
# here. A clock gate whose registers lie in several regions is cloned, one
# gate a region, so that no gated tree leaves its region either.

source $::env(FLOW_SCRIPTS)/clock_boxes.tcl

# --------------------------------------------------------------------------
# Regions of the sinks
# --------------------------------------------------------------------------

proc clock_region {x y} {
  set best     ""
  set distance 1e12
  foreach {name box path} $::clock_regions {
    lassign $box x1 y1 x2 y2
    set dx [expr {max($x1 - $x, 0.0, $x - $x2)}]
    set dy [expr {max($y1 - $y, 0.0, $y - $y2)}]
    if {$dx + $dy == 0.0} {
      return $name
    }
    if {$dx + $dy < $distance} {
      set best     $name
      set distance [expr {$dx + $dy}]
    }
  }
  return $best
}

proc iterm_region {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [clock_region [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# Clock gates cloned by region
# --------------------------------------------------------------------------

set core_net   [$block findNet core_clk]
set gate_count 0
set gates      {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set members   [dict create]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend members [iterm_region $iterm] $iterm
    }
  }

  # the region with the most registers keeps the gate
  set keeper ""
  dict for {region sinks} $members {
    if {$keeper eq "" || [llength $sinks] > [llength [dict get $members $keeper]]} {
      set keeper $region
    }
  }

  dict for {region sinks} $members {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $sinks] / $dbu}]
    set y [expr {$sum_y / [llength $sinks] / $dbu}]
    if {$region eq $keeper} {
      place_at $gate $x $y
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$region"]
    foreach pin {GATE SCE CLK} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$gated_net getName]_$region"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $clone_net
    }
    place_at $clone $x $y
    incr gate_count
    utl::info FLW 215 [format "Gate %s cloned for %d registers in region %s." \
      [$gate getName] [llength $sinks] $region]
  }
}

# --------------------------------------------------------------------------
# Region nets
# --------------------------------------------------------------------------

set region_cell  sg13g2_buf_16
set trunk_cell   sg13g2_buf_16
set trunk_step   150.0
set region_sinks [dict create]
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal]} {
    dict lappend region_sinks [iterm_region $iterm] $iterm
  }
}

set ::clock_region_nets {}
foreach {name box path} $::clock_regions {
  if {![dict exists $region_sinks $name]} {
    continue
  }
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $region_cell] clock_region_$name]
  set net  [odb::dbNet_create $block clock_region_net_$name]
  $net setSigType CLOCK
  [$root findITerm X] connect $net
  foreach iterm [dict get $region_sinks $name] {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [lindex $path end] x y
  place_at $root $x $y
  lappend ::clock_region_nets $net
  utl::info FLW 216 [format "Region %s: %d clock sinks, root at (%.0f, %.0f)." \
    $name [llength [dict get $region_sinks $name]] $x $y]
}

# --------------------------------------------------------------------------
# Trunk
# --------------------------------------------------------------------------

# Each path starts at the pin and is cut into steps of the trunk's
# spacing. Paths that share their start share its repeaters, so the trunk
# is a tree whose branches part where the paths do.
proc path_points {start path step} {
  set points {}
  set left   $step
  lassign $start x y
  foreach corner $path {
    lassign $corner next_x next_y
    set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    while {$length >= $left} {
      set x [expr {$x + ($next_x > $x ? $left : ($next_x < $x ? -$left : 0))}]
      set y [expr {$y + ($next_y > $y ? $left : ($next_y < $y ? -$left : 0))}]
      set length [expr {$length - $left}]
      lappend points [list [format %.1f $x] [format %.1f $y]]
      set left $step
    }
    set left [expr {$left - $length}]
    set x $next_x
    set y $next_y
  }
  return $points
}

set pin_y      [expr {[$core_pin yMin] / double($dbu)}]
set trunk_root [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] clock_trunk_0]
place_at $trunk_root $spine_x [expr {$pin_y + 5}]
[$trunk_root findITerm A] connect $core_net
set trunk_net [odb::dbNet_create $block clock_trunk_net_0]
$trunk_net setSigType CLOCK
[$trunk_root findITerm X] connect $trunk_net

set repeaters [dict create]
set trunk_count 1
foreach {name box path} $::clock_regions {
  set root [$block findInst clock_region_$name]
  if {$root eq "NULL"} {
    continue
  }
  set driver_net $trunk_net
  foreach point [path_points [list $spine_x $pin_y] $path $trunk_step] {
    if {![dict exists $repeaters $point]} {
      set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] \
        clock_trunk_$trunk_count]
      set net [odb::dbNet_create $block clock_trunk_net_$trunk_count]
      $net setSigType CLOCK
      [$repeater findITerm A] connect $driver_net
      [$repeater findITerm X] connect $net
      place_at $repeater {*}$point
      dict set repeaters $point $net
      incr trunk_count
    }
    set driver_net [dict get $repeaters $point]
  }
  [$root findITerm A] connect $driver_net
}

foreach net [concat [list $trunk_net] [dict values $repeaters]] {
  set fanout [expr {[llength [$net getITerms]] - 1}]
  if {$fanout > 8} {
    utl::error FLW 217 "Trunk net [$net getName] drives $fanout cells."
  }
}

utl::info FLW 218 [format "Clock trunk of %d repeaters, %d region roots, %d gates cloned." \
  $trunk_count [llength $::clock_region_nets] $gate_count]

# The tree builder makes the regions' trees and those of the other clocks,
# and leaves the trunk as laid here.
# Named nets get no tree behind their clock gates, so the gated nets are
# named too.
set tree_nets [lmap net $::clock_region_nets {$net getName}]
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets host_clk ring_clk
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]
