# ==========================================================================
# eco_route.tcl
# Routing of the nets that a netlist change touched
# ==========================================================================

# A change made between eco_route_begin and eco_route_end (timing repair
# now, a change order later) leaves every cell it does not touch in its
# place and every net whose pins stay as they were with its wires. The
# global router follows the change through its callbacks and routes the
# changed nets again around the guides it loads from the database. The
# touched nets lose their wires, and the detailed router, which keeps the
# wires of nets that it reads routed, routes them alone (eco_route_wires).

# pins of a net, each with its cell's type, place and orientation
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_route_begin {} {
  set block [ord::get_db_block]
  set ::eco_pins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::eco_pins [$net getName] [eco_net_pins $net]
    }
  }
  set ::eco_cells [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # the layer adjustments of the global route stage, for the guides of the
  # changed nets
  source $::env(FASTROUTE_TCL)
  set_global_routing_layer_adjustment Metal2 0.50
  set_global_routing_layer_adjustment Metal3 0.40
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15

  # The routed database holds the guides of the last global route.
  if {![grt::have_routes]} {
    utl::error FLW 213 "No global route guides in the routed database."
  }
  global_route -start_incremental
}

# Nets of the database at eco_route_begin whose connections have changed
# since. A cell that the repair sizes up keeps its connections, so its
# nets keep the extraction of their unchanged wires, and only their pin
# capacitance grows, which the Liberty gives.
proc eco_net_connections {pins} {
  return [lmap pin $pins {lrange $pin 0 1}]
}

proc eco_changed_nets {} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![$net isSpecial] && [dict exists $::eco_pins $name]
        && [eco_net_connections [dict get $::eco_pins $name]] ne [eco_net_connections [eco_net_pins $net]]} {
      lappend changed $net
    }
  }
  return $changed
}

# Returns the nets that lost their wires.
proc eco_route_end {} {
  set block [ord::get_db_block]

  # New cells, and cells that changed type, are legalized around the
  # others, which stay where they are.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_cells $name]
        && [dict get $::eco_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $::eco_pins $name] && [dict get $::eco_pins $name] eq [eco_net_pins $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend changed $net
  }
  utl::info FLW 214 "ECO route: [llength $locked] cells held in place, [llength $changed] nets to route again."
  return $changed
}

# A wire that turns into an end point with its own extension (its
# POINT_EXT opcode) comes back from the detailed router's reader as one
# diagonal segment, and the router stops on DRT-1010. Extraction writes
# such wires (2,256 nets on run 11's database, nearly all at macro pins),
# so a database that was extracted before it was written is routed again
# in those nets.
proc eco_unreadable_wire {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code == $odb::dbWireDecoder_PATH || $code == $odb::dbWireDecoder_JUNCTION
        || $code == $odb::dbWireDecoder_SHORT || $code == $odb::dbWireDecoder_VWIRE} {
      set points {}
    } elseif {$code == $odb::dbWireDecoder_VIA || $code == $odb::dbWireDecoder_TECH_VIA} {
      set points [lrange $points end end]
    } elseif {$code == $odb::dbWireDecoder_POINT} {
      lappend points [lrange [$decoder getPoint] 0 1]
    } elseif {$code == $odb::dbWireDecoder_POINT_EXT} {
      lappend points [lrange [$decoder getPoint_ext] 0 1]
      if {[llength $points] >= 3} {
        lassign [lrange $points end-2 end] first corner last
        if {([lindex $first 1] == [lindex $corner 1]) != ([lindex $corner 1] == [lindex $last 1])} {
          $decoder -delete
          return 1
        }
      }
    }
  }
  $decoder -delete
  return 0
}

# Detailed route of the nets without wires, then antenna rounds on what
# it leaves. Each route keeps the wires of the nets that it reads routed.
proc eco_route_wires {drc_report antenna_report} {
  set unreadable 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL" && [eco_unreadable_wire $wire]} {
      odb::dbWire_destroy $wire
      incr unreadable
    }
  }
  utl::info FLW 216 "ECO route: $unreadable nets whose wires the router cannot read are routed again."

  set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
    -output_drc $drc_report]
  log_cmd detailed_route {*}$route_args
  set round 0
  while {[check_antennas] && $round < $::env(ANTENNA_REPAIR_ROUNDS)} {
    log_cmd repair_antennas
    log_cmd detailed_route {*}$route_args
    incr round
  }
  check_antennas -report_file $antenna_report
  utl::info FLW 215 "ECO route: [drt::detailed_route_num_drvs] routing violations remain."
}
