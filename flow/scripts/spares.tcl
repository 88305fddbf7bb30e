# ==========================================================================
# spares.tcl
# Spare cell clusters for the change order
# ==========================================================================

# Runs before clock tree synthesis, so that the spare flip-flops are
# ordinary sinks of the tree within its fanout limit. Each spare flop is
# spliced into the scan chain of the flop nearest to it and takes that
# flop's clock, so it sits behind the same clock gate as the logic it may
# later extend. Data and reset inputs are tied. The gates are dont_touch so
# that repair leaves them alone; the flops stay free, since the tree builder
# stops on a dont_touch sink.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Clusters
# --------------------------------------------------------------------------

# name, the instances that the cluster sits beside, the flops that lend it
# clock and chain, and its cells
set flop_master sg13g2_sdfrbpq_1

set acs_cells {
  sg13g2_sdfrbpq_1 10
  sg13g2_nand2_1    8
  sg13g2_nor2_1     8
  sg13g2_inv_1      8
  sg13g2_and2_1     4
  sg13g2_or2_1      4
  sg13g2_xor2_1     8
  sg13g2_mux2_1     4
  sg13g2_a21oi_1    4
  sg13g2_o21ai_1    4
}
set record_cells {
  sg13g2_sdfrbpq_1  2
  sg13g2_and2_1     8
  sg13g2_or2_1      8
  sg13g2_nand2_1    4
  sg13g2_nor2_1     4
  sg13g2_inv_1      4
  sg13g2_mux2_1     4
}

set clusters [list \
  [list acs0    {u_port0.u_decoder.u_acs.*} {u_port0.u_decoder.*} $acs_cells] \
  [list acs1    {u_port1.u_decoder.u_acs.*} {u_port1.u_decoder.*} $acs_cells] \
  [list record0 {u_record0.u_sram}          {u_sequencer.*}       $record_cells] \
  [list record1 {u_record1.u_sram}          {u_sequencer.*}       $record_cells] \
]

# Liberty limits every output to a fanout of 8, tie cells too.
set ::tie_fanout 8

# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------

proc cluster_site {block pattern} {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 130 "No instance matches $pattern for a spare cluster."
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A record buffer is served from its write port's drivers, not its middle.
proc write_port_site {block macro_name} {
  set macro [$block findInst $macro_name]
  if {$macro eq "NULL"} {
    utl::error FLW 131 "No macro $macro_name for a spare cluster."
  }
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$macro getITerms] {
    if {![string match A_DIN* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 132 "The write port of $macro_name has no driver."
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Hands out tie pins, at most tie_fanout to a tie cell.
proc tie_net {block db kind prefix x y} {
  upvar #0 spare_ties ties
  set key $prefix.$kind
  if {![dict exists $ties $key] || [lindex [dict get $ties $key] 1] >= $::tie_fanout} {
    set index [expr {[dict exists $ties $key.count] ? [dict get $ties $key.count] : 0}]
    dict set ties $key.count [expr {$index + 1}]
    set master [expr {$kind eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    set pin    [expr {$kind eq "low" ? "L_LO" : "L_HI"}]
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_tie_${kind}_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::spare_fixed $inst
    # Verilog gives nets and instances one name space.
    set net [odb::dbNet_create $block ${prefix}_tie_${kind}_${index}_net]
    [$inst findITerm $pin] connect $net
    dict set ties $key [list $net 0]
  }
  lassign [dict get $ties $key] net used
  dict set ties $key [list $net [expr {$used + 1}]]
  return $net
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# the SCD pin that a flop's output feeds in its chain, if any
proc chain_successor {flop} {
  set net [[$flop findITerm Q] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set data_net [[$flop findITerm Q] getNet]
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] ne "SCD"} {
      continue
    }
    # a synchronizer first stage feeds its second stage's D and SCD alike
    set next [$load getInst]
    if {[[$next findITerm D] getNet] eq $data_net} {
      return ""
    }
    return $load
  }
  return ""
}

proc net_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# --------------------------------------------------------------------------
# Placement and connection
# --------------------------------------------------------------------------

set ::spare_ties [dict create]
set ::spare_fixed {}
set used_hosts [dict create]
set row_width [expr {60 * $dbu}]
set row_pitch [expr {round(3.78 * $dbu)}]

foreach cluster $clusters {
  lassign $cluster name site_pattern host_pattern cells
  if {[string match record* $name]} {
    lassign [write_port_site $block $site_pattern] center_x center_y
  } else {
    lassign [cluster_site $block $site_pattern] center_x center_y
  }
  set prefix spare_$name

  # candidate hosts: chain members of the unit, nearest first
  set hosts {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || ![string match $host_pattern [$inst getName]]} {
      continue
    }
    if {[chain_successor $inst] eq ""} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend hosts [list [expr {abs($x - $center_x) + abs($y - $center_y)}] $inst]
  }
  set hosts [lsort -integer -index 0 $hosts]

  set x [expr {$center_x - $row_width / 2}]
  set y $center_y
  set placed 0
  foreach {master_name count} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 133 "No master $master_name for the spare cells."
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${master_name}_$index]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      if {$x > $center_x + $row_width / 2} {
        set x [expr {$center_x - $row_width / 2}]
        set y [expr {$y + $row_pitch}]
      }
      incr placed

      if {$master_name ne $flop_master} {
        lappend ::spare_fixed $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [tie_net $block $db low $prefix $x $y]
          }
        }
        continue
      }

      # flop: tied data, inactive reset, spliced after its host
      [$inst findITerm D] connect [tie_net $block $db low $prefix $x $y]
      [$inst findITerm RESET_B] connect [tie_net $block $db high $prefix $x $y]
      set host ""
      foreach entry $hosts {
        set candidate [lindex $entry 1]
        if {![dict exists $used_hosts [$candidate getName]]
            && [net_sinks [[$candidate findITerm SCE] getNet]] < $::tie_fanout} {
          set host $candidate
          break
        }
      }
      if {$host eq ""} {
        utl::error FLW 134 "No chain position left for [$inst getName]."
      }
      dict set used_hosts [$host getName] 1
      set successor [chain_successor $host]
      set output_net [odb::dbNet_create $block [$inst getName]_scan]
      $successor disconnect
      $successor connect $output_net
      [$inst findITerm Q] connect $output_net
      [$inst findITerm SCD] connect [[$host findITerm Q] getNet]
      [$inst findITerm SCE] connect [[$host findITerm SCE] getNet]
      [$inst findITerm CLK] connect [[$host findITerm CLK] getNet]
      utl::info FLW 135 "[$inst getName] follows [$host getName] on its chain and clock."
    }
  }
  utl::info FLW 136 "Spare cluster $name: $placed cells at\
    ([expr {$center_x / $dbu}], [expr {$center_y / $dbu}]) um."
}

# Marked only now, since a dont_touch instance takes no new connection,
# its supply pins included.
global_connect
foreach inst $::spare_fixed {
  $inst setDoNotTouch 1
}

detailed_placement
