# ==========================================================================
# clock_leaves.tcl
# Far clock leaves moved to nearby branches
# ==========================================================================

# Under the fanout limit of 8 the tree builder splits the sinks of every
# branch point exactly in half, wherever they lie, so some leaf buffers
# hang on a branch point several hundred micrometres away. In run 11 the
# repeaters that such a leaf then needs made it 0.2 to 0.5 ns later than
# the other bits of its register bank. Each leaf buffer or register
# further than leaf_reach_um from its branch point, measured along the path
# round the macros (clock_paths.tcl), moves to the nearest branch net of
# the same clock root that arrives at about the same time and has room. A
# register that the builder hung on a branch point without a leaf buffer
# moves to a nearby leaf net, so that it sees the same leaf delay as its
# neighbours. A clock gate whose clock comes round a macro row moves to a
# net on its own side of the row.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Hook scripts are sourced inside a procedure, so the settings that the
# procedures below read are global.
set leaf_reach_um    200
set near_reach_um    100
set gate_reach_um    500
set ::leaf_limit     8
set ::leaf_tolerance 0.05

# A candidate is judged by its arrival difference plus 10 ps for every
# 100 um of wire to the load.
set ::wire_cost [expr {0.010 / (100.0 * $dbu)}]

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc leaf_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc leaf_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc leaf_is_leaf_buffer {inst} {
  return [expr {[leaf_is_buffer $inst] && [string match clkbuf_leaf_* [$inst getName]]}]
}

proc leaf_is_register_clock {iterm} {
  return [expr {[string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]
                && [[$iterm getMTerm] getName] eq "CLK"}]
}

# the net at the top of a chain of buffers: a clock port or a gate's output
proc leaf_root {net} {
  while {1} {
    set driver [leaf_driver $net]
    if {$driver eq "" || ![leaf_is_buffer [$driver getInst]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc leaf_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc leaf_distance {a b} {
  return [clock_reach [lrange [$a getAvgXY] 1 2] [lrange [$b getAvgXY] 1 2]]
}

# --------------------------------------------------------------------------
# Branch and leaf nets
# --------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A branch net feeds leaf buffers or registers only; a leaf net is driven
# by a leaf buffer. Macro and gate clock pins stay where they are.
set branch_nets {}
set leaf_nets   {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [leaf_driver $net]
  if {$driver eq "" || ![leaf_is_buffer [$driver getInst]]} {
    continue
  }
  if {[leaf_is_leaf_buffer [$driver getInst]]} {
    lappend leaf_nets $net
    continue
  }
  set feeds 0
  set other 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    if {[leaf_is_leaf_buffer [$load getInst]] || [leaf_is_register_clock $load]} {
      incr feeds
    } elseif {![string match clkload* [[$load getInst] getName]]} {
      incr other
    }
  }
  if {$feeds && !$other} {
    lappend branch_nets $net
  }
}

foreach net [concat $branch_nets $leaf_nets] {
  set driver [leaf_driver $net]
  set name   [$net getName]
  set ::root_of($name)    [leaf_root $net]
  set ::arrival_of($name) [leaf_arrival $driver]
  set ::place_of($name)   [lrange [$driver getAvgXY] 1 2]
  set ::loads_of($name)   [leaf_loads $net]
}

# the usual delay of a leaf buffer and its net, from its branch net's driver
set leaf_delays {}
foreach net $leaf_nets {
  set input [[[leaf_driver $net] getInst] findITerm A]
  set upper [leaf_driver [$input getNet]]
  if {$upper ne ""} {
    lappend leaf_delays [expr {$::arrival_of([$net getName]) - [leaf_arrival $upper]}]
  }
}
set leaf_delays [lsort -real $leaf_delays]
set leaf_delay  [lindex $leaf_delays [expr {[llength $leaf_delays] / 2}]]

# the best net among candidates for a load, or empty
proc leaf_choose {load candidates root target reach} {
  lassign [$load getAvgXY] found x y
  set current [[$load getNet] getName]
  set best ""
  set best_cost 0.0
  foreach name $candidates {
    if {$::root_of($name) ne $root || $::loads_of($name) >= $::leaf_limit || $name eq $current} {
      continue
    }
    set difference [expr {abs($::arrival_of($name) - $target)}]
    lassign $::place_of($name) net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$difference > $::leaf_tolerance || $distance > $reach} {
      continue
    }
    set distance [clock_reach $::place_of($name) [list $x $y]]
    if {$distance > $reach} {
      continue
    }
    set cost [expr {$difference + $distance * $::wire_cost}]
    if {$best eq "" || $cost < $best_cost} {
      set best $name
      set best_cost $cost
    }
  }
  return $best
}

proc leaf_move {load name} {
  incr ::loads_of([[$load getNet] getName]) -1
  $load disconnect
  $load connect [[ord::get_db_block] findNet $name]
  incr ::loads_of($name)
}

set branch_names [lmap net $branch_nets {$net getName}]
set leaf_names   [lmap net $leaf_nets {$net getName}]

# --------------------------------------------------------------------------
# Clock gates across macro rows
# --------------------------------------------------------------------------

# A gate whose clock goes round a macro row anywhere between its root and
# its clock pin moves to the latest net of its own root that has room,
# goes round no row itself, reaches it along a clear path within
# gate_reach_um, and arrives no later than its clock does now. The gated
# group then arrives early, and clock_balance.tcl delays it on that path.
# The choices are made before any move, while the timing is up to date.
set gate_reach [expr {$gate_reach_um * $dbu}]
set feeds {}
set gates {}
foreach net [$block getNets] {
  set driver [leaf_driver $net]
  if {[$net getSigType] ne "CLOCK" || $driver eq ""} {
    continue
  }
  if {[leaf_is_buffer [$driver getInst]]} {
    lappend feeds [list $net $driver [lrange [$driver getAvgXY] 1 2]]
  } else {
    lappend gates [$driver getInst]
  }
}

set gate_moves {}
set planned [dict create]
foreach inst $gates {
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set input $iterm
    }
  }
  if {$input eq ""} {
    continue
  }
  set place [lrange [$input getAvgXY] 1 2]
  if {![clock_round $input]} {
    continue
  }
  set root   [leaf_root [$input getNet]]
  set latest [leaf_arrival $input]
  set best   ""
  foreach feed $feeds {
    lassign $feed net feed_driver origin
    set name [$net getName]
    set loads [expr {[leaf_loads $net] + ([dict exists $planned $name] ? [dict get $planned $name] : 0)}]
    set distance [expr {abs([lindex $origin 0] - [lindex $place 0]) + abs([lindex $origin 1] - [lindex $place 1])}]
    if {$distance > $gate_reach || $loads >= $::leaf_limit} {
      continue
    }
    set arrival [leaf_arrival $feed_driver]
    if {$arrival > $latest || ($best ne "" && $arrival <= $best_arrival)} {
      continue
    }
    if {[leaf_root $net] ne $root || [clock_detoured $origin $place]
        || [clock_reach $origin $place] > $gate_reach || [clock_round [[$feed_driver getInst] findITerm A]]} {
      continue
    }
    set best $name
    set best_arrival $arrival
  }
  if {$best eq ""} {
    utl::warn FLW 203 "No net of $root reaches clock gate [$inst getName] on its side of the macros."
    continue
  }
  dict incr planned $best
  lappend gate_moves $input $best
  utl::info FLW 204 [format "Clock gate %s moves from %s (%.3f ns at the gate) to %s (%.3f ns)." \
    [$inst getName] [[$input getNet] getName] $latest $best $best_arrival]
}
foreach {input name} $gate_moves {
  leaf_move $input $name
}

# --------------------------------------------------------------------------
# Far leaves
# --------------------------------------------------------------------------

set reach [expr {$leaf_reach_um * $dbu}]
set moved 0
set stayed 0
foreach net $branch_nets {
  set driver [leaf_driver $net]
  set root   $::root_of([$net getName])
  set target $::arrival_of([$net getName])
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [leaf_distance $driver $load] <= $reach} {
      continue
    }
    if {![leaf_is_leaf_buffer [$load getInst]] && ![leaf_is_register_clock $load]} {
      continue
    }
    set new [leaf_choose $load $branch_names $root $target $reach]
    if {$new eq ""} {
      incr stayed
      continue
    }
    leaf_move $load $new
    incr moved
  }
}
utl::info FLW 200 "Moved $moved far clock leaves to nearer branch nets; $stayed found none."

# --------------------------------------------------------------------------
# Registers without a leaf buffer
# --------------------------------------------------------------------------

set near [expr {$near_reach_um * $dbu}]
set joined 0
set alone 0
foreach net $branch_nets {
  set root   $::root_of([$net getName])
  set target [expr {$::arrival_of([$net getName]) + $leaf_delay}]
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || ![leaf_is_register_clock $load]} {
      continue
    }
    set new [leaf_choose $load $leaf_names $root $target $near]
    if {$new eq ""} {
      incr alone
      continue
    }
    leaf_move $load $new
    incr joined
  }
}
utl::info FLW 201 [format "Moved %d registers onto leaf nets (leaf delay %.3f ns); %d found none." \
  $joined $leaf_delay $alone]

# --------------------------------------------------------------------------
# Idle branch buffers
# --------------------------------------------------------------------------

set removed 1
set idle 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![leaf_is_buffer $inst] || [string match clkload* [$inst getName]]} {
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
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  incr idle $removed
}
utl::info FLW 202 "Removed $idle clock buffers left without a load."

# The moves bypassed the parasitics' bookkeeping, and the repeaters that
# follow insert buffers incrementally.
estimate_parasitics -placement
