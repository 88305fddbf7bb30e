# ==========================================================================
# floorplan.tcl
# Notched core, then pins and scan flops
# ==========================================================================

source $::env(FLOW_SCRIPTS)/regions.tcl

# --------------------------------------------------------------------------
# Rows
# --------------------------------------------------------------------------

# Rows that reach into the notch end at its vertical edge, so that the rows
# cover exactly the notched core.
set notch_dbu_x [expr {round($notch_x * $dbu)}]
set notch_dbu_y [expr {round($notch_y * $dbu)}]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_dbu_y || [$box xMax] <= $notch_dbu_x} {
    continue
  }
  set name      [$row getName]
  set site      [$row getSite]
  set origin    [$row getOrigin]
  set orient    [$row getOrient]
  set spacing   [$row getSpacing]
  set sites     [expr {($notch_dbu_x - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}

# --------------------------------------------------------------------------
# Notch keep-out
# --------------------------------------------------------------------------

set notch_box [list $notch_x $notch_y $die_width $die_height]

create_blockage -region $notch_box

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    create_obstruction -region $notch_box -layer [$layer getName]
  }
}

# --------------------------------------------------------------------------
# Pins and scan flops
# --------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/pins.tcl
source $::env(FLOW_SCRIPTS)/scan_swap.tcl
