# ==========================================================================
# post_global_place.tcl
# Regions dissolved, blockages restored, scan chains stitched
# ==========================================================================

# The regions hold units only during global placement. Repair and clock
# buffers join no group, and legalization would push them out of a region.
set block [ord::get_db_block]

foreach group [$block getGroups] {
  if {[string match fence_* [$group getName]]} {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if {[string match fence_* [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}

foreach blockage $::fence_blockages {
  lassign $blockage x1 y1 x2 y2 soft
  set restored [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  if {$soft} {
    $restored setSoft
  }
}
utl::info FLW 161 "Regions dissolved, [llength $::fence_blockages] blockages restored."

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
