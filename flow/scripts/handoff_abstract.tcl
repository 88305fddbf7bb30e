# ==========================================================================
# handoff_abstract.tcl
# LEF abstract with the notched outline
# ==========================================================================

read_db $::env(HANDOFF_DB)
source $::env(FLOW_SCRIPTS)/regions.tcl

set die_x0   [$die xMin]
set die_y0   [$die yMin]
set notch_x0 [expr {round($notch_x * $dbu)}]
set notch_y0 [expr {round($notch_y * $dbu)}]
set notch_x1 [$die xMax]
set notch_y1 [$die yMax]

proc microns {value} {
  upvar #0 dbu dbu
  set text [format %.4f [expr {$value / double($dbu)}]]
  return [string trimright [string trimright $text 0] .]
}

proc within_notch {box} {
  upvar #0 notch_x0 nx0 notch_y0 ny0 notch_x1 nx1 notch_y1 ny1
  return [expr {[$box xMin] >= $nx0 && [$box yMin] >= $ny0 && [$box xMax] <= $nx1 && [$box yMax] <= $ny1}]
}

# --------------------------------------------------------------------------
# Stock abstract
# --------------------------------------------------------------------------

# Kept in the work folder only: it obstructs the notch on every layer, and
# the hand-off LEF check must reject it for that.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_STOCK_LEF)

# --------------------------------------------------------------------------
# Notch keep-out
# --------------------------------------------------------------------------

# The blockage and obstructions over the notch keep the block's own cells
# and wires out. The chip places the capture front end there, so they are
# dropped from this session before the abstract is written. Otherwise the
# bloated abstract would also obstruct TopMetal2, which the chip owns.
set dropped 0
foreach obstruction [$block getObstructions] {
  if {[within_notch [$obstruction getBBox]]} {
    odb::dbObstruction_destroy $obstruction
    incr dropped
  }
}
foreach blockage [$block getBlockages] {
  if {[within_notch [$blockage getBBox]]} {
    odb::dbBlockage_destroy $blockage
    incr dropped
  }
}
utl::info FLW 181 "Dropped $dropped notch blockages and obstructions from the abstract."

set bloated $::env(HANDOFF_LEF).bloated
write_abstract_lef -bloat_occupied_layers $bloated

# --------------------------------------------------------------------------
# Notched outline
# --------------------------------------------------------------------------

# Obstructions are cut around the notch. A pin shape in the notch is a
# floorplan fault and stops the hand-off.
set input  [open $bloated r]
set output [open $::env(HANDOFF_LEF) w]
set section ""
set pin     ""
set outline_written 0

set die_x1 [$die xMax]
set die_y1 [$die yMax]
set overlap [list \
  0 0 \
  [expr {$die_x1 - $die_x0}] 0 \
  [expr {$die_x1 - $die_x0}] [expr {$notch_y0 - $die_y0}] \
  [expr {$notch_x0 - $die_x0}] [expr {$notch_y0 - $die_y0}] \
  [expr {$notch_x0 - $die_x0}] [expr {$die_y1 - $die_y0}] \
  0 [expr {$die_y1 - $die_y0}]]
set overlap_text "    LAYER OVERLAP ;\n     POLYGON  [join [lmap value $overlap {microns $value}]] ;"

# notch in the abstract's coordinates, whose origin is the die's corner
set cut_x0 [expr {$notch_x0 - $die_x0}]
set cut_y0 [expr {$notch_y0 - $die_y0}]
set cut_x1 [expr {$notch_x1 - $die_x0}]
set cut_y1 [expr {$notch_y1 - $die_y0}]

while {[gets $input line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]

  if {$keyword eq "PIN"} {
    set pin [lindex $words 1]
  } elseif {$keyword eq "OBS"} {
    set section obs
    puts $output $line
    puts $output $overlap_text
    set outline_written 1
    continue
  } elseif {$keyword eq "END" && [llength $words] == 1 && $section eq "obs"} {
    set section ""
  } elseif {$keyword eq "END" && [lindex $words 1] eq $::env(DESIGN_NAME) && !$outline_written} {
    puts $output "  OBS\n$overlap_text\n  END"
    set outline_written 1
  } elseif {$keyword eq "POLYGON" && $section eq "obs"} {
    utl::error FLW 182 "The abstract has an obstruction polygon, which this script does not cut."
  }

  if {$keyword ne "RECT"} {
    puts $output $line
    continue
  }

  lassign [lmap value [lrange $words end-4 end-1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set overlaps [expr {$x0 < $cut_x1 && $x1 > $cut_x0 && $y0 < $cut_y1 && $y1 > $cut_y0}]
  if {!$overlaps} {
    puts $output $line
    continue
  }
  if {$section ne "obs"} {
    utl::error FLW 183 "Pin $pin has a shape in the notch."
  }

  # below, above, left of and right of the notch
  set pieces [list \
    $x0 $y0 $x1 [expr {min($y1, $cut_y0)}] \
    $x0 [expr {max($y0, $cut_y1)}] $x1 $y1 \
    $x0 [expr {max($y0, $cut_y0)}] [expr {min($x1, $cut_x0)}] [expr {min($y1, $cut_y1)}] \
    [expr {max($x0, $cut_x1)}] [expr {max($y0, $cut_y0)}] $x1 [expr {min($y1, $cut_y1)}]]
  set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
  foreach {px0 py0 px1 py1} $pieces {
    if {$px1 > $px0 && $py1 > $py0} {
      puts $output "${indent}RECT  [microns $px0] [microns $py0] [microns $px1] [microns $py1] ;"
    }
  }
}
close $input
close $output
file delete $bloated

utl::info FLW 184 "Wrote $::env(HANDOFF_LEF) with the notch at\
  ([microns $notch_x0], [microns $notch_y0]) to ([microns $notch_x1], [microns $notch_y1]) um."
