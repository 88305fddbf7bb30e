# ==========================================================================
# pre_global_route.tcl
# Clock nets on default rules before global routing
# ==========================================================================

# With the overflow over the macro rows, the global router spent its 30
# congestion iterations again for each clock net whose wider rule it gave
# up, one net at a time. The clock nets take the default rule from the
# start instead.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 170 "Cleared the non-default rule of $cleared nets."

# --------------------------------------------------------------------------
# Record buffer edges
# --------------------------------------------------------------------------

# Cells abutting a record buffer's side put their n-well within 1.8 um of
# the macro's (NW.b1, 19 times at record buffer 1 in run 7). A 2 um
# keep-out on both sides moves them off before routing.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {2 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]
  odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]
}
detailed_placement
check_placement -verbose
