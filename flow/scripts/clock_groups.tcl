# ==========================================================================
# clock_groups.tcl
# Clock groups matched at their tops
# ==========================================================================

# Each region's tree and each gated tree has its own depth. A group is the
# registers behind one top: a clock gate, the register tree that the
# builder splits off a region root, or the region root itself. Every group
# that arrives early gets delay cells at its top until its mean lies
# within the tolerance of the latest group's. The tree stage matches them
# on placement parasitics and global route again on its own.

set ::group_coarse_cell sg13g2_dlygate4sd3_1
set ::group_fine_cell   sg13g2_buf_4
set ::group_tolerance   0.03
set ::group_limit       12

# the top of the group that a register's clock net belongs to: the input
# pin where its delay cells go
proc group_top {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name   [$driver getName]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      return [$driver findITerm CLK]
    }
    if {![string match sg13g2_buf_* $master]} {
      return ""
    }
    if {[string match clkbuf_regs_* $name] || [string match clock_region_* $name]} {
      return [$driver findITerm A]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# whether a pin's clock comes through a region root of the core clock
proc under_region {iterm} {
  if {[string match clock_region_* [[$iterm getInst] getName]]} {
    return 1
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match clock_region_* [$driver getName]]} {
      return 1
    }
    set input ""
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"
          && [[$pin getNet] getSigType] eq "CLOCK"} {
        set input $pin
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc top_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# mean latest arrival at each group's registers, core clock only
proc group_means {parasitics} {
  estimate_parasitics $parasitics
  set sums [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"
        || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
      continue
    }
    set top [group_top [$clock getNet]]
    if {$top eq ""} {
      continue
    }
    set key [top_name $top]
    dict set ::group_top_pin $key $top
    if {![dict exists $::group_in_core $key]} {
      dict set ::group_in_core $key [under_region $top]
    }
    if {![dict get $::group_in_core $key]} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    dict update sums [top_name $top] entry {
      lassign [expr {[info exists entry] ? $entry : {0.0 0}}] sum count
      set entry [list [expr {$sum + $arrival}] [expr {$count + 1}]]
    }
  }
  set means [dict create]
  dict for {name entry} $sums {
    lassign $entry sum count
    dict set means $name [expr {$sum / $count}]
  }
  return $means
}

proc pad_top {top_name master count} {
  set block [ord::get_db_block]
  set input [dict get $::group_top_pin $top_name]
  lassign [[$input getInst] getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set index [incr ::clock_group_pads]
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_group_pad_$index]
    set net [odb::dbNet_create $block clock_group_net_$index]
    $net setSigType CLOCK
    [$pad findITerm A] connect [$input getNet]
    $input disconnect
    [$pad findITerm X] connect $net
    $input connect $net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
  }
}

# --------------------------------------------------------------------------
# Rounds
# --------------------------------------------------------------------------

# The first round gives each early group one cell, coarse where the
# deficit exceeds half a nanosecond, and measures what each kind adds.
# Later rounds pad by the deficit over those steps.
proc match_groups {parasitics rounds} {
  set_propagated_clock [all_clocks]
  set ::group_in_core  [dict create]
  set ::group_top_pin  [dict create]
  # pads of an earlier stage keep their names
  set ::clock_group_pads 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_group_pad_(\d+)$} [$inst getName] -> index]} {
      set ::clock_group_pads [expr {max($::clock_group_pads, $index)}]
    }
  }
  set coarse_step 0.0
  set fine_step   0.0
  for {set round 0} {$round < $rounds} {incr round} {
    set means  [group_means $parasitics]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set early  [dict filter $means script {name mean} {
      expr {$latest - $mean > $::group_tolerance}
    }]
    set ranked [lsort -real -stride 2 -index 1 $means]
    utl::info FLW 219 [format "Round %d: %d clock groups, %d early, latest %.3f ns (%s), earliest %.3f ns (%s)." \
      $round [dict size $means] [dict size $early] $latest [lindex $ranked end-1] \
      [lindex $ranked 1] [lindex $ranked 0]]
    if {[dict size $early] == 0} {
      break
    }

    # On the global routes the pads' nets are routed as they are made.
    if {$parasitics eq "-global_routing"} {
      global_route -start_incremental
    }
    set padded [dict create]
    dict for {name mean} $early {
      set deficit [expr {$latest - $mean}]
      if {$round == 0} {
        set master [expr {$deficit > 0.5 ? $::group_coarse_cell : $::group_fine_cell}]
        pad_top $name $master 1
        dict set padded $name [list $master $mean]
        continue
      }
      set coarse [expr {$coarse_step > 0.0 ? min($::group_limit, int($deficit / $coarse_step)) : 0}]
      set rest   [expr {$deficit - $coarse * $coarse_step}]
      set fine   [expr {min($::group_limit, int(floor($rest / $fine_step + 0.5)))}]
      if {$coarse > 0} {
        pad_top $name $::group_coarse_cell $coarse
      }
      if {$fine > 0} {
        pad_top $name $::group_fine_cell $fine
      }
    }

    if {$parasitics eq "-global_routing"} {
      detailed_placement
      global_route -end_incremental -allow_congestion
    }

    if {$round == 0} {
      set after [group_means $parasitics]
      foreach kind {coarse fine} {
        set steps {}
        dict for {name entry} $padded {
          lassign $entry master mean
          if {$master eq [set ::group_${kind}_cell]} {
            lappend steps [expr {[dict get $after $name] - $mean}]
          }
        }
        if {[llength $steps] > 0} {
          set ${kind}_step [expr {[tcl::mathfunc::max {*}$steps]}]
        }
      }
      if {$fine_step <= 0.0} {
        set fine_step 0.15
      }
      utl::info FLW 220 [format "Delay steps: %.3f ns coarse, %.3f ns fine." $coarse_step $fine_step]
    }
  }

  set means [group_means $parasitics]
  utl::info FLW 221 [format "Clock groups within %.3f ns after %d delay cells." \
    [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}] \
    $::clock_group_pads]
}
