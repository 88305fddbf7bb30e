# ==========================================================================
# clock_leaves.tcl
# Far clock leaves moved to nearby branches
# ==========================================================================

# Under the fanout limit of 8 the tree builder splits the sinks of every
# branch point exactly in half, wherever they lie, so some leaf buffers
# hang on a branch point several hundred micrometres away. In run 11 the
# repeaters that such a leaf then needs made it 0.2 to 0.5 ns later than
# the other bits of its register bank. Each leaf buffer or register
# further than leaf_reach_um from its branch point moves to the nearest
# branch net of the same clock root that arrives at about the same time
# and has room. A register that the builder hung on a branch point without
# a leaf buffer moves to a nearby leaf net, so that it sees the same leaf
# delay as its neighbours.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Hook scripts are sourced inside a procedure, so the settings that the
# procedures below read are global.
set leaf_reach_um    200
set near_reach_um    100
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
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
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
