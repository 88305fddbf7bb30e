# ==========================================================================
# scan_stitch.tcl
# Scan chains by clock domain, stitched by location
# ==========================================================================

# Runs after global placement. Chains never mix clock domains, so no lockup
# latch is needed: scan_in[7:0] and scan_out[7:0] carry eight core chains,
# bit 8 the host chain and bit 9 the ring chain.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_ports {
  core_clk {0 1 2 3 4 5 6 7}
  host_clk {8}
  ring_clk {9}
}

# --------------------------------------------------------------------------
# Netlist queries
# --------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# Follows a clock pin back through clock gates and buffers to its port.
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set iterm ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        set iterm $input
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
}

# --------------------------------------------------------------------------
# Flops by domain
# --------------------------------------------------------------------------

set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $chain_ports $root]} {
    utl::error FLW 110 "Scan flop [$inst getName] has no clock domain ($root)."
  }
  dict set domain_of [$inst getName] $root
}

# --------------------------------------------------------------------------
# Synchronizer stages
# --------------------------------------------------------------------------

# A first stage samples another domain's register or a constant (a reset
# synchronizer). It is stitched right before the register that its output
# feeds, so that it feeds the next flop and nothing else, and no chain ends
# on it.
set successor [dict create]
dict for {name domain} $domain_of {
  set inst     [$block findInst $name]
  set data_net [[$inst findITerm D] getNet]
  if {$data_net eq "NULL"} {
    continue
  }
  set driver [net_driver $data_net]
  if {$driver eq ""} {
    continue
  }
  set source      [$driver getInst]
  set source_name [$source getName]
  set foreign     [expr {[dict exists $domain_of $source_name] &&
                         [dict get $domain_of $source_name] ne $domain}]
  set constant    [string match sg13g2_tie* [[$source getMaster] getName]]
  if {!$foreign && !$constant} {
    continue
  }
  set output_net [[$inst findITerm Q] getNet]
  if {$output_net eq "NULL"} {
    continue
  }
  foreach load [$output_net getITerms] {
    set next [[$load getInst] getName]
    if {[[$load getMTerm] getName] eq "D" && [dict exists $domain_of $next]
        && [dict get $domain_of $next] eq $domain} {
      dict set successor $name $next
      break
    }
  }
}

# Each unit is a flop with the synchronizer stages that must follow it.
set followers [dict create]
dict for {first next} $successor {
  dict set followers $next 1
}

set units [dict create]
dict for {name domain} $domain_of {
  if {[dict exists $followers $name]} {
    continue
  }
  set unit [list $name]
  while {[dict exists $successor [lindex $unit end]]} {
    lappend unit [dict get $successor [lindex $unit end]]
  }
  set location [[$block findInst $name] getLocation]
  dict lappend units $domain [list {*}$location $unit]
}

# --------------------------------------------------------------------------
# Order by location
# --------------------------------------------------------------------------

# A serpentine over horizontal stripes keeps each link short. Cutting the
# sequence into equal parts gives each chain a band of the core.
set stripe [expr {50 * $dbu}]

proc serpentine_key {unit stripe} {
  lassign $unit x y
  set band [expr {$y / $stripe}]
  set along [expr {$band % 2 ? -$x : $x}]
  return [list $band $along]
}

set chains [dict create]
dict for {domain ports} $chain_ports {
  if {![dict exists $units $domain]} {
    utl::error FLW 111 "No scan flop in the $domain domain."
  }
  set keyed {}
  foreach unit [dict get $units $domain] {
    lappend keyed [list {*}[serpentine_key $unit $stripe] [lindex $unit 2]]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  set flop_count 0
  foreach entry $ordered {
    incr flop_count [llength [lindex $entry 2]]
  }
  set target [expr {double($flop_count) / [llength $ports]}]

  set chain_index 0
  set chain {}
  set stitched 0
  foreach entry $ordered {
    lappend chain {*}[lindex $entry 2]
    incr stitched [llength [lindex $entry 2]]
    if {$stitched >= ($chain_index + 1) * $target - 0.5
        && $chain_index < [llength $ports] - 1} {
      dict set chains [lindex $ports $chain_index] $chain
      set chain {}
      incr chain_index
    }
  }
  dict set chains [lindex $ports $chain_index] $chain
}

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# The RTL ties scan_out low. The tie cell, and any port buffer behind it,
# is traced back from the port and its input moved to the chain's end.
proc connect_scan_out {block name net} {
  set sink [$block findBTerm $name]
  set tied [$sink getNet]
  while {$tied ne "NULL"} {
    set driver [net_driver $tied]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      $sink disconnect
      $sink connect $net
      if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $tied
      }
      return
    }
    set sink [$inst findITerm A]
    if {$sink eq "NULL"} {
      break
    }
    set tied [$sink getNet]
  }
  utl::error FLW 112 "Port $name is not tied low as the scan insertion expects."
}

dict for {index chain} $chains {
  set previous [port_net $block "scan_in\[$index\]"]
  foreach name $chain {
    set inst [$block findInst $name]
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $block $inst]
  }
  connect_scan_out $block "scan_out\[$index\]" $previous
  utl::info FLW 113 "Chain $index: [llength $chain] flops of [dict get $domain_of [lindex $chain 0]]."
}

utl::info FLW 114 "Stitched [dict size $successor] synchronizer first stages before their second."
