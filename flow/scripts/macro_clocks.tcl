# ==========================================================================
# macro_clocks.tcl
# Trace banks clocked from their output registers' leaves
# ==========================================================================

# The tree builder puts the SRAM clock pins on a macro tree of their own,
# which reached them 1.3 ns after their output registers and cost the read
# path 0.41 ns. Each bank's clock pin moves to a leaf net of its output
# registers, so that both see the same arrival, as the floorplan plan
# wants. A leaf keeps its fanout limit of 8: a full leaf lends the net one
# level above it instead. Buffers of the macro tree that then drive nothing
# are removed; the builder's dummy loads (clkload) drive nothing by design
# and stay.

set block [ord::get_db_block]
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

set moved 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    continue
  }
  set clock_pin [$macro findITerm A_CLK]

  # leaf nets of the output registers, the most used first
  set leaves [dict create]
  foreach flop [output_registers $macro] {
    dict incr leaves [[[$flop findITerm CLK] getNet] getName]
  }
  if {![dict size $leaves]} {
    utl::error FLW 150 "[$macro getName] has no output register."
  }
  set target ""
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $leaves] {
    set leaf [$block findNet $name]
    if {[sink_count $leaf] < $limit} {
      set target $leaf
      break
    }
    set driver [output_of [[lindex [lmap iterm [$leaf getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]]
    set upper  [[[$driver getInst] findITerm A] getNet]
    if {$upper ne "NULL" && [sink_count $upper] < $limit} {
      set target $upper
      break
    }
  }
  if {$target eq ""} {
    utl::error FLW 151 "No leaf near the output registers of [$macro getName] has room."
  }
  $clock_pin disconnect
  $clock_pin connect $target
  incr moved
  utl::info FLW 152 "[$macro getName] clocked from [$target getName]."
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
