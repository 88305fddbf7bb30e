# ==========================================================================
# macro_clocks.tcl
# Trace banks clocked from their output registers' leaves
# ==========================================================================

# The tree builder puts the SRAM clock pins on a macro tree of their own,
# which reached them 1.3 ns after their output registers and cost the read
# path 0.41 ns. Each bank's clock pin moves to a leaf net of the registers
# near its output registers, so that both see about the same arrival. The
# output registers themselves sit behind the reader's clock gate while the
# bank runs on the free clock, so only leaves that trace back through
# buffers to the bank's own clock root qualify (run 7 took the gated leaf,
# which the equivalence check rejected). A leaf keeps its fanout limit of
# 8. Buffers of the macro tree that then drive nothing are removed; the
# builder's dummy loads (clkload) drive nothing by design and stay.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set limit 8

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# the net at the top of a chain of buffers: a clock port or a gate's output
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc distance {iterm x y} {
  lassign [$iterm getAvgXY] found ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# flops fed by a macro output, through buffers only
proc output_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst   [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master] && [[$load getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[string match sg13g2_buf_* $master]} {
          lappend nets [[output_of $inst] getNet]
        }
      }
    }
  }
  return $found
}

# leaf nets by clock root
set leaves_of_root [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [sink_count $net] >= $limit} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops} {
    dict lappend leaves_of_root [[clock_root $net] getName] $net
  }
}

set moved 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    continue
  }
  set clock_pin [$macro findITerm A_CLK]
  set root [[clock_root [$clock_pin getNet]] getName]

  # centre of the output registers
  set flops [output_registers $macro]
  if {![llength $flops]} {
    utl::error FLW 150 "[$macro getName] has no output register."
  }
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $flops]}]
  set centre_y [expr {$sum_y / [llength $flops]}]

  # nearest leaf of the same root with room for one more sink
  set target ""
  set best 0
  foreach leaf [expr {[dict exists $leaves_of_root $root] ? [dict get $leaves_of_root $root] : {}}] {
    if {[sink_count $leaf] >= $limit} {
      continue
    }
    set reach 0
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set reach [distance $iterm $centre_x $centre_y]
      }
    }
    if {$target eq "" || $reach < $best} {
      set target $leaf
      set best $reach
    }
  }
  if {$target eq ""} {
    utl::error FLW 151 "No leaf of [$macro getName]'s clock root $root has room."
  }
  $clock_pin disconnect
  $clock_pin connect $target
  incr moved
  utl::info FLW 152 [format "%s clocked from %s, %.0f um from its output registers." \
    [$macro getName] [$target getName] [expr {double($best) / $dbu}]]
}

# buffers of the macro tree left without a load
set removed 1
set total 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]
        || [string match clkload* [$inst getName]]} {
      continue
    }
    set output [output_of $inst]
    set net [$output getNet]
    if {$net ne "NULL" && ([sink_count $net] > 0 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  incr total $removed
}
utl::info FLW 153 "Moved $moved bank clock pins, removed $total idle clock buffers."
