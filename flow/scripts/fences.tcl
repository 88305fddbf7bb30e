# ==========================================================================
# fences.tcl
# Placement regions of the units that face bank pins
# ==========================================================================

# Global placement does not know that no route crosses a macro row. Without
# regions it put port 0's decoder south of its banks and half of each far
# mux on the side of the rows away from the bank pins (runs 6 and 7). Each
# unit below is held in the band that faces its banks' pins during global
# placement only. Flops carry their unit's name; logic cells take the unit
# of the flops that they connect to, over three levels.

source $::env(FLOW_SCRIPTS)/regions.tcl

set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

# --------------------------------------------------------------------------
# Blockages set aside
# --------------------------------------------------------------------------

# The placer counts every placement blockage, wherever it lies, against the
# free area of each region, and then diverges (run 6). Each blockage is set
# aside during global placement and stands meanwhile as a region without a
# group, which keeps the other cells out as the blockage did.
set ::fence_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::fence_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [$blockage isSoft]]
  odb::dbBlockage_destroy $blockage
}
set index 0
foreach blockage $::fence_blockages {
  set region [odb::dbRegion_create $block fence_keepout_$index]
  odb::dbBox_create $region {*}[lrange $blockage 0 3]
  incr index
}

# --------------------------------------------------------------------------
# Regions {x1 y1 x2 y2} in um, and their units
# --------------------------------------------------------------------------

set band_height 150.0

set c0_box [list $core_x0 [expr {$n2_y + $bank_height}] $port0_east $n1_y]
set s1_box [list $port0_x0 [expr {$s1_y - $band_height}] $port0_east $s1_y]
set c1_box [list [expr {$record_x1 + $record_width}] [expr {$p1a_y + $bank_height}] \
                 $core_x1 $p1b_y]
set f1_box [list $port1_x0 [expr {$p1c_y + $bank_height}] \
                 $core_x1 [expr {$p1c_y + $bank_height + $band_height}]]

# Port 0 writes its far banks through the corridor from C0; port 1 writes
# its near banks through channel 1 from F1.
set fences [list \
  c0 $c0_box {u_port0.u_decoder.* u_port0.u_reencoder.* u_port0.u_trace.u_near_mux.*
              u_port0.u_trace.u_reader* u_port0.u_trace.rd_data*
              u_port0.u_trace.u_writer.* u_port0.u_trace.u_bank_control.*} \
  s1 $s1_box {u_port0.u_trace.u_far_mux.*} \
  c1 $c1_box {u_port1.u_decoder.* u_port1.u_reencoder.* u_port1.u_trace.u_near_mux.*
              u_port1.u_trace.u_reader* u_port1.u_trace.rd_data*} \
  f1 $f1_box {u_port1.u_trace.u_far_mux.* u_port1.u_trace.u_writer.*
              u_port1.u_trace.u_bank_control.*}]

# --------------------------------------------------------------------------
# Units of the flops and clock gates
# --------------------------------------------------------------------------

proc sequential {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_sdf* $master] || [string match sg13g2_*lgcp* $master]}]
}

set unit_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![sequential $inst]} {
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

# A logic cell joins the unit of most of its labelled neighbours. Nets of
# more than 16 pins (resets, enables, selects) cast no vote.
for {set round 0} {$round < 3} {incr round} {
  set joined [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $unit_of $name] || [[$inst getMaster] isBlock] || [sequential $inst]
        || [$inst isFixed]} {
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
  set area  0.0
  dict for {inst_name unit} $unit_of {
    if {$unit eq $name} {
      set inst [$block findInst $inst_name]
      $group addInst $inst
      incr count
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set region_area [expr {($x2 - $x1) * ($y2 - $y1)}]
  utl::info FLW 160 [format "Region %s (%.0f %.0f %.0f %.0f um): %d instances, %.0f%% filled." \
    $name $x1 $y1 $x2 $y2 $count [expr {100.0 * $area / $region_area}]]
}
