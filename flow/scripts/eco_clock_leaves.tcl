# ==========================================================================
# eco_clock_leaves.tcl
# Outlying clock leaves moved to nearby nets of their group
# ==========================================================================

# Sourced by the closure stage after eco_route_begin, so that the changed
# clock nets are routed again with the repair's. The tree builder left some
# leaf buffers 300 to 600 um from their branch point, and the repeaters on
# those wires made them 0.2 to 0.3 ns later than their group (run 18).
# Such a leaf takes its clock from a nearer net of its own group instead.
# Cells keep their places, and repeaters left without a load are removed.

source $::env(FLOW_SCRIPTS)/clock_paths.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set leaf_clock     core_clk
set leaf_window    0.11
set leaf_gain      0.05
set leaf_reach_um  400
set leaf_limit     8
set leaf_reach     [expr {$leaf_reach_um * $dbu}]

# wire delay of a moved leaf's input, per micrometre of its path
set ::leaf_wire_delay 0.0002

# The constraints derate late delays by 1.05 and early ones by 0.95, and
# the clock report counts from their midpoint, so a late arrival is
# divided by 1.05 to give the report's figure.
set ::leaf_late_derate 1.05

# Weak drivers (delay cells, small pads) would give the moved leaf a slow
# edge, so only these feed a moved leaf.
set leaf_feeders {sg13g2_buf_8 sg13g2_buf_16}

# --------------------------------------------------------------------------
# Tree of each group
# --------------------------------------------------------------------------

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc leaf_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# buffers and delay cells pass the clock on unchanged
proc leaf_passes {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc leaf_is_diode {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"}]
}

proc leaf_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![leaf_is_diode $iterm]} {
      incr count
    }
  }
  return $count
}

# Only the late arrival is read. The session holds both corners, and the
# early arrival would be the fast corner's.
proc leaf_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {[get_property $pin arrival_max_rise] / $::leaf_late_derate}]
}

proc leaf_place {iterm} {
  return [lrange [$iterm getAvgXY] 1 2]
}

# the top above a net, as the clock report groups registers: a clock gate,
# a region root or a register tree root
proc leaf_top {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [leaf_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match "*lgcp*" [[$inst getMaster] getName]]
        || [string match clock_region_* $name] || [string match clkbuf_regs_* $name]} {
      return $name
    }
    if {![leaf_passes $inst] || [set input [leaf_input $inst]] eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The leaves are judged on the global routes, as the clock report judges
# them. On the closure stage's extraction run 19's step found 662 leaves
# outside the window and widened the report's spread. The closure stage
# reads its extraction again after the step.
estimate_parasitics -global_routing

# register mean of the clock
set register_total 0.0
set register_count 0
set register_arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] $leaf_clock] < 0} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set arrival [leaf_arrival $iterm]
  dict set register_arrivals [$iterm getId] $arrival
  set register_total [expr {$register_total + $arrival}]
  incr register_count
}
set clock_mean [expr {$register_total / $register_count}]

# Clock nets driven by a buffer, by top. A leaf is such a net whose loads
# are register clock pins of the clock alone, besides the builder's dummy
# loads (clkload).
set feeds  [dict create]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [leaf_driver $net]
  if {$driver eq "" || ![leaf_passes [$driver getInst]]} {
    continue
  }
  set top [leaf_top $net]
  if {$top eq ""} {
    continue
  }
  set registers {}
  set other 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [leaf_is_diode $iterm] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin is_register_clock] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend registers $iterm
    } else {
      incr other
    }
  }
  # A net with register loads feeds no moved leaf: its far end has the
  # slow edge of a full leaf. Run 19's closure moved a leaf onto another
  # leaf's net, and it launched the worst path 0.18 ns late.
  if {![llength $registers]} {
    if {[lsearch -exact $leaf_feeders [[[$driver getInst] getMaster] getName]] >= 0} {
      dict lappend feeds $top $net
    }
    continue
  }
  if {$other} {
    continue
  }
  set clocks [get_property [get_pins "[[[lindex $registers 0] getInst] getName]/CLK"] clocks]
  if {[lsearch -exact [lmap clock $clocks {get_name $clock}] $leaf_clock] < 0} {
    continue
  }
  set arrivals [lmap iterm $registers {leaf_arrival $iterm}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  if {abs($mean - $clock_mean) > $leaf_window} {
    lappend leaves [list [expr {abs($mean - $clock_mean)}] $net $top $mean [llength $registers] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    foreach iterm $registers {
      dict unset register_arrivals [$iterm getId]
    }
  }
}

# A leaf that moves earlier must not land before the earliest register
# that no move can touch, and one that moves later not after the latest,
# so that the step never widens the spread.
set floor   [tcl::mathfunc::min {*}[dict values $register_arrivals]]
set ceiling [tcl::mathfunc::max {*}[dict values $register_arrivals]]
utl::info FLW 260 [format "%d %s leaves lie over %.2f ns from the register mean of %.3f ns." \
  [llength $leaves] $leaf_clock $leaf_window $clock_mean]
utl::info FLW 266 [format "Moved leaves must land within %.3f to %.3f ns." $floor $ceiling]

# --------------------------------------------------------------------------
# Moves
# --------------------------------------------------------------------------

# The arrival that a feed gives a moved leaf is read at the feed's pin
# nearest the leaf's input, driver or load, plus the wire from there along
# its path round the macros. A leaf's own repeaters are feeds too, so a
# far leaf can skip some of them.
proc leaf_feed_arrival {net place} {
  set best ""
  foreach iterm [$net getITerms] {
    if {[leaf_is_diode $iterm]} {
      continue
    }
    set distance [clock_reach [leaf_place $iterm] $place]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $iterm]
    }
  }
  lassign $best distance iterm
  set um [expr {$distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list $distance [expr {[leaf_arrival $iterm] + $::leaf_wire_delay * $um}]]
}

# A bank clock is matched to its output registers (macro_clocks.tcl), and
# a new load on any net above it would make it later, so those nets feed
# no moved leaf.
set macro_paths [dict create]
set macro_nets  [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    dict set macro_nets [$net getName] 1
    while {$net ne "NULL" && ![dict exists $macro_paths [$net getName]]} {
      dict set macro_paths [$net getName] 1
      set driver [leaf_driver $net]
      if {$driver eq "" || ![leaf_passes [$driver getInst]]} {
        break
      }
      set input [leaf_input [$driver getInst]]
      set net [expr {$input eq "" ? "NULL" : [$input getNet]}]
    }
  }
}

# A leaf that has moved feeds no other, and one that feeds another stays,
# so that no loop forms.
set moved  [dict create]
set pinned [dict create]

set planned  [dict create]
set moves    {}
set stayed   0
foreach leaf [lsort -real -decreasing -index 0 $leaves] {
  lassign $leaf deviation net top mean registers earliest latest
  if {[dict exists $pinned [$net getName]]} {
    incr stayed
    continue
  }
  set buffer [[leaf_driver $net] getInst]
  set input  [leaf_input $buffer]
  set place  [leaf_place $input]
  set before [leaf_arrival $input]
  set aim    [expr {$before + $clock_mean - $mean}]
  set now    [[$input getNet] getName]

  # A leaf on the net of a bank clock pin stays, because that net would be
  # routed again without it. Leaf 21 of port 0 left bank 3's pad net on
  # run 19, and the bank's clock slew rose from 0.33 to 0.48 ns.
  if {[dict exists $macro_nets $now]} {
    utl::warn FLW 267 [format "Leaf %s (%d registers, %+.3f ns) shares %s with a bank clock and stays." \
      [$buffer getName] $registers [expr {$mean - $clock_mean}] $now]
    incr stayed
    continue
  }

  set best ""
  foreach feed [dict get $feeds $top] {
    set name [$feed getName]
    if {$name eq $now || $name eq [$net getName] || [dict exists $moved $name]
        || [dict exists $macro_paths $name]} {
      continue
    }
    set loads [expr {[leaf_loads $feed] + ([dict exists $planned $name] ? [dict get $planned $name] : 0)}]
    if {$loads >= $leaf_limit} {
      continue
    }
    lassign [leaf_place [leaf_driver $feed]] x y
    if {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]) > 3 * $leaf_reach} {
      continue
    }
    lassign [leaf_feed_arrival $feed $place] distance arrival
    if {$distance > $leaf_reach} {
      continue
    }

    # The leaf must end inside the window and nearer the mean by the gain.
    # The gain alone would let a far leaf land well past the mean.
    set miss [expr {abs($arrival - $aim)}]
    if {$miss > $leaf_window || $miss > $deviation - $leaf_gain} {
      continue
    }
    set shift [expr {$arrival - $before}]
    if {($shift < 0 && $earliest + $shift < $floor) || ($shift > 0 && $latest + $shift > $ceiling)} {
      continue
    }
    set cost [expr {$miss + 0.01 * $distance / (100.0 * $dbu)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $feed $arrival $distance]
    }
  }

  if {$best eq ""} {
    utl::warn FLW 261 [format "No net of %s within %d um brings leaf %s (%d registers, %+.3f ns) inside the window." \
      $top $leaf_reach_um [$net getName] $registers [expr {$mean - $clock_mean}]]
    incr stayed
    continue
  }
  lassign $best cost feed arrival distance
  dict incr planned [$feed getName]
  dict set moved [$net getName] 1
  dict set pinned [$feed getName] 1
  lappend moves $input $feed
  utl::info FLW 262 [format "Leaf %s (%d registers, %+.3f ns) moves from %s (%.3f ns) to %s (%.3f ns, %.0f um)." \
    [$buffer getName] $registers [expr {$mean - $clock_mean}] $now $before \
    [$feed getName] $arrival [expr {$distance / double($dbu)}]]
}

# Every choice is made on the timing before the first move.
foreach {input feed} $moves {
  $input disconnect
  $input connect $feed
}

# --------------------------------------------------------------------------
# Idle buffers
# --------------------------------------------------------------------------

set idle 0
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![leaf_passes $inst]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK" || [leaf_loads $net] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[leaf_is_diode $iterm]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  incr idle $removed
}

# The incremental route keeps clock nets off Metal2, as global_route.tcl
# does.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-Metal5

utl::info FLW 263 [format "Moved %d clock leaves, %d stayed; removed %d idle clock buffers." \
  [expr {[llength $moves] / 2}] $stayed $idle]
