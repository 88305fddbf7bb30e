# ==========================================================================
# tapcell.tcl
# Rows cut around the macros
# ==========================================================================

# The kit needs no tap cells. A small halo keeps cells off the macro pins,
# and the slivers left between a macro and the core edge are dropped, since
# no supply strap reaches them. Run 18's DRC found NW.b1 at port 0's bank 3,
# whose top edge had a flipped row 2.14 um above it, with the row's n-well
# at its bottom edge: the halo above and below is therefore 4 um.
cut_rows -halo_width_x 3.0 -halo_width_y 4.0 -row_min_width 20.0

# --------------------------------------------------------------------------
# Row ends beside the macros
# --------------------------------------------------------------------------

# NW.b1 asks for 1.8 um of p-well between the cells' n-well, which reaches
# the row end, and the macro's own at its edge. The cut snaps the row end
# to the site grid, which left 1.76 um at record buffer 1 in run 11. Rows
# above and below a macro are held to the same clearance.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set row_clear [expr {round(2.5 * $dbu)}]
set crowded   0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} {
      if {[$box xMax] <= [$macro xMin] || [$box xMin] >= [$macro xMax]} {
        continue
      }
      set gaps [list [expr {[$macro yMin] - [$box yMax]}] [expr {[$box yMin] - [$macro yMax]}]]
    } else {
      set gaps [list [expr {[$macro xMin] - [$box xMax]}] [expr {[$box xMin] - [$macro xMax]}]]
    }
    foreach gap $gaps {
      if {$gap >= 0 && $gap < $row_clear} {
        utl::warn FLW 213 [format "Row %s ends %.2f um from %s." \
          [$row getName] [expr {$gap / double($dbu)}] [$inst getName]]
        incr crowded
      }
    }
  }
}
if {$crowded > 0} {
  utl::error FLW 214 "$crowded row edges lie nearer than 2.5 um to a macro."
}
