# ==========================================================================
# fences.tcl
# Placement regions of the units that face bank pins
# ==========================================================================

# Global placement does not know that no route crosses a macro row, and
# put port 0's decoder south of its banks and half of each far mux on the
# side of the rows away from the bank pins. Each unit below is held in the
# region of the floorplan plan that faces its banks' pins. Flops carry
# their unit's name; logic cells take the unit of the flops they connect
# to, over a few levels, so that a unit's logic follows its registers.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

# region boxes {x1 y1 x2 y2} in um
set c0_box   [list $core_x0 [expr {$n2_y + $bank_height}] $port0_east $n1_y]
set s1_box   [list $port0_x0 [expr {$s1_y - 150.0}] $port0_east $s1_y]
set c1_box   [list [expr {$port1_x0 - 250.0}] [expr {$p1a_y + $bank_height}] $core_x1 $p1b_y]
set f1_box   [list $port1_x0 [expr {$p1c_y + $bank_height}] $core_x1 $notch_y]

set fences [list \
  c0 $c0_box {u_port0.u_decoder.* u_port0.u_reencoder.* u_port0.u_trace.u_near_mux.* u_port0.u_trace.u_reader.*} \
  s1 $s1_box {u_port0.u_trace.u_far_mux.*} \
  c1 $c1_box {u_port1.u_decoder.* u_port1.u_reencoder.* u_port1.u_trace.u_near_mux.* u_port1.u_trace.u_reader.*} \
  f1 $f1_box {u_port1.u_trace.u_far_mux.*}]

# --------------------------------------------------------------------------
# Units of the flops
# --------------------------------------------------------------------------

set unit_of [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match sg13g2_sdf* [$master getName]]} {
    continue
  }
  foreach {name box patterns} $fences {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set unit_of [$inst getName] $name
        break
      }
    }
  }
}

# --------------------------------------------------------------------------
# Logic cells follow their neighbours
# --------------------------------------------------------------------------

# A logic cell joins a unit when most of its labelled neighbours belong to
# it; three rounds reach three levels of logic.
for {set round 0} {$round < 3} {incr round} {
  set joined [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $unit_of $name] || [[$inst getMaster] isBlock]
        || [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[dict exists $unit_of $other_name]} {
          dict incr votes [dict get $unit_of $other_name]
        }
      }
    }
    if {![dict size $votes]} {
      continue
    }
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
    dict set joined $name [lindex $ranked 0]
  }
  set unit_of [dict merge $unit_of $joined]
}

# --------------------------------------------------------------------------
# Regions
# --------------------------------------------------------------------------

foreach {name box patterns} $fences {
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create $block fence_$name]
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region fence_$name]
  set count 0
  dict for {inst_name unit} $unit_of {
    if {$unit eq $name} {
      $group addInst [$block findInst $inst_name]
      incr count
    }
  }
  utl::info FLW 160 [format "Region %s (%.0f %.0f %.0f %.0f um): %d instances." $name $x1 $y1 $x2 $y2 $count]
}
