# ==========================================================================
# check_handoff_lef.tcl
# Hand-off LEF against the notched floorplan
# ==========================================================================

# Run in OpenROAD with the flow's settings in the environment. CHECK_DB is
# the database that the abstract was written from and CHECK_LEF the
# abstract. Prints one line for each miss and exits with status 1 if there
# is any.

read_db $::env(CHECK_DB)
source $::env(FLOW_SCRIPTS)/regions.tcl

set misses 0

proc miss {text} {
  upvar #0 misses misses
  puts "MISS $text"
  incr misses
}

proc microns {value} {
  upvar #0 dbu dbu
  return [expr {$value / double($dbu)}]
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box layer bx0 by0 bx1 by1
  return [expr {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0}]
}

# --------------------------------------------------------------------------
# Outline and notch in the abstract's coordinates
# --------------------------------------------------------------------------

set width   [$die dx]
set height  [$die dy]
set notch_x0 [expr {round($notch_x * $dbu) - [$die xMin]}]
set notch_y0 [expr {round($notch_y * $dbu) - [$die yMin]}]

puts "die [microns $width] x [microns $height] um, notch from\
  ([microns $notch_x0], [microns $notch_y0]) um to the northeast corner"

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------

# The abstract is read into a library of its own. Its polygons come back
# as rectangles.
set libraries_before [llength [[ord::get_db] getLibs]]
read_lef -library $::env(CHECK_LEF)
set library [lindex [[ord::get_db] getLibs] end]
if {[llength [[ord::get_db] getLibs]] != $libraries_before + 1} {
  puts "HAND-OFF LEF CHECK FAILED: $::env(CHECK_LEF) gave no library"
  exit 1
}

set masters [$library getMasters]
if {[llength $masters] != 1 || [[lindex $masters 0] getName] ne $::env(DESIGN_NAME)} {
  puts "HAND-OFF LEF CHECK FAILED: the abstract holds [llength $masters] macros,\
    not $::env(DESIGN_NAME) alone"
  exit 1
}
set master [lindex $masters 0]

# The reader drops a shape on an unknown layer with a warning only.
set stream [open $::env(CHECK_LEF) r]
set text   [read $stream]
close $stream
foreach {statement layer} [regexp -all -inline {\mLAYER\s+(\S+)\s*;} $text] {
  if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} {
    miss "abstract names layer $layer, which the kit does not have"
  }
}

if {[$master getWidth] != $width || [$master getHeight] != $height} {
  miss "abstract is [microns [$master getWidth]] x [microns [$master getHeight]] um,\
    the die [microns $width] x [microns $height] um"
}
lassign [$master getOrigin] origin_x origin_y
if {$origin_x != 0 || $origin_y != 0} {
  miss "abstract has its origin at ([microns $origin_x], [microns $origin_y]) um, not at the die's corner"
}

# every shape as {layer x0 y0 x1 y1}, obstructions and pins apart
set obstructions {}
foreach box [$master getObstructions] {
  lappend obstructions [list [[$box getTechLayer] getName] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set pin_shapes [dict create]
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set pin_shapes [$mterm getName] $shapes
}

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $pin_shapes $name]} {
    miss "port $name has no pin in the abstract"
  } elseif {![llength [dict get $pin_shapes $name]]} {
    miss "pin $name has no shape"
  }
}
dict for {name shapes} $pin_shapes {
  if {[$block findBTerm $name] eq "NULL"} {
    miss "pin $name is no port of the database"
  }
}

# --------------------------------------------------------------------------
# Notch left free
# --------------------------------------------------------------------------

foreach box $obstructions {
  if {[lindex $box 0] ne "OVERLAP" && [overlaps $box $notch_x0 $notch_y0 $width $height]} {
    miss "obstruction on [lindex $box 0] reaches into the notch:\
      [lmap value [lrange $box 1 4] {microns $value}] um"
  }
}
dict for {name shapes} $pin_shapes {
  foreach box $shapes {
    if {[overlaps $box $notch_x0 $notch_y0 $width $height]} {
      miss "pin $name has a shape on [lindex $box 0] in the notch"
    }
  }
}

# --------------------------------------------------------------------------
# TopMetal2
# --------------------------------------------------------------------------

# The chip routes its supply rails on TopMetal2 across the block.
foreach box $obstructions {
  if {[lindex $box 0] eq "TopMetal2"} {
    miss "obstruction on TopMetal2, which belongs to the chip:\
      [lmap value [lrange $box 1 4] {microns $value}] um"
  }
}
dict for {name shapes} $pin_shapes {
  foreach box $shapes {
    if {[lindex $box 0] eq "TopMetal2"} {
      miss "pin $name has a shape on TopMetal2, which belongs to the chip"
    }
  }
}

# --------------------------------------------------------------------------
# OVERLAP outline
# --------------------------------------------------------------------------

# The OVERLAP rectangles must cover the die less the notch, exactly. They
# are compared cell by cell on the grid of all their edges.
set outline {}
foreach box $obstructions {
  if {[lindex $box 0] eq "OVERLAP"} {
    lappend outline [lrange $box 1 4]
  }
}

if {![llength $outline]} {
  miss "no outline on the OVERLAP layer"
} else {
  set xs [list 0 $notch_x0 $width]
  set ys [list 0 $notch_y0 $height]
  foreach rect $outline {
    lassign $rect x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]

  set wrong 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cell_x0 [lindex $xs $i]
      set cell_y0 [lindex $ys $j]
      set cell_x1 [lindex $xs [expr {$i + 1}]]
      set cell_y1 [lindex $ys [expr {$j + 1}]]
      set in_die   [expr {$cell_x0 >= 0 && $cell_y0 >= 0 && $cell_x1 <= $width && $cell_y1 <= $height}]
      set in_notch [expr {$cell_x0 >= $notch_x0 && $cell_y0 >= $notch_y0}]
      set expected [expr {$in_die && !$in_notch}]
      set covered 0
      foreach rect $outline {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= $cell_x0 && $y0 <= $cell_y0 && $x1 >= $cell_x1 && $y1 >= $cell_y1} {
          set covered 1
          break
        }
      }
      if {$covered != $expected} {
        incr wrong
        if {$wrong <= 5} {
          set what [expr {$covered ? "covers" : "leaves out"}]
          miss "OVERLAP outline $what ([microns $cell_x0], [microns $cell_y0]) to\
            ([microns $cell_x1], [microns $cell_y1]) um, not the notched outline"
        }
      }
    }
  }
}

# --------------------------------------------------------------------------
# Sample pins on the notch edges
# --------------------------------------------------------------------------

# Port 0's pins lie on the notch's vertical edge and port 1's on its
# horizontal edge. The strip in front of each shape, across the notch to
# the die's edge, must be free on the shape's layer.
set all_shapes $obstructions
dict for {name shapes} $pin_shapes {
  foreach box $shapes {
    lappend all_shapes [list {*}$box $name]
  }
}

proc strip_free {name layer x0 y0 x1 y1} {
  upvar #0 all_shapes all_shapes
  foreach box $all_shapes {
    if {[lindex $box 0] eq $layer && [lindex $box 5] ne $name
        && [overlaps [lrange $box 0 4] $x0 $y0 $x1 $y1]} {
      return 0
    }
  }
  return 1
}

foreach {pattern edge} {p0_sample_* vertical p1_sample_* horizontal} {
  set found 0
  dict for {name shapes} $pin_shapes {
    if {![string match $pattern $name]} {
      continue
    }
    incr found
    set reached 0
    foreach box $shapes {
      lassign $box layer x0 y0 x1 y1
      if {$edge eq "vertical"} {
        set on_edge [expr {$x1 == $notch_x0 && $y0 >= $notch_y0 && $y1 <= $height}]
        set strip   [list $x1 $y0 $width $y1]
      } else {
        set on_edge [expr {$y1 == $notch_y0 && $x0 >= $notch_x0 && $x1 <= $width}]
        set strip   [list $x0 $y1 $x1 $height]
      }
      if {$on_edge && [strip_free $name $layer {*}$strip]} {
        set reached 1
      }
    }
    if {!$reached} {
      miss "pin $name has no shape on the notch's $edge edge that is free from the notch side"
    }
  }
  if {$found == 0} {
    miss "no pin matches $pattern"
  }
  puts "$found pins match $pattern"
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

if {$misses > 0} {
  puts "HAND-OFF LEF CHECK FAILED: $misses misses"
  exit 1
}
puts "HAND-OFF LEF CHECK PASSED"
exit 0
