# ==========================================================================
# eco_trim.tcl
# Buffers for the ECO revision's last setup paths
# ==========================================================================

# The ECO stage's round sizes cells on an estimate of the nets that it
# changes, and on run 26's revision that estimate read +0.161 ns where the
# routed result read -0.520 ns. The patch's spare gates are of a single
# size and drive wires of 50 to 110 fF between spares far apart. Here each
# slow driver of a long net on a path within the trim margin takes a buffer
# beside it (trim_paths.tcl, as the base's trim stage), hold is repaired,
# and only the changed nets are routed again. Clock nets and their drivers
# are held, and no buffer is removed. The base cells that the ECO stage's
# hold repair moved while legalizing its buffers go back to their places
# first (eco_restore.py), so that the base keeps its placement.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_corners.tcl
source $::env(FLOW_SCRIPTS)/eco_route.tcl
load_design 7_0_eco.odb 7_0_eco.sdc
set_propagated_clock [all_clocks]

remove_fillers
eco_read_spef 7_0
eco_figures "Timing of the ECO revision"

set block [ord::get_db_block]
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}
utl::info FLW 309 "ECO trim: [llength $held] clock nets and drivers held."

eco_route_begin

# base cells that the ECO moved go back to their places and are held
# there, and the cells over those places are legalized again
source $::env(ECO_RESTORE)
foreach entry $eco_restore {
  lassign $entry name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 311 "Base cell $name to restore is not in the ECO revision."
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  dict set ::eco_cells $name [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach name $eco_restore_free {
  if {![dict exists $::eco_cells $name]} {
    utl::error FLW 312 "Cell $name over a restored place is not in the ECO revision."
  }
  dict unset ::eco_cells $name
}
utl::info FLW 313 "ECO trim: [llength $eco_restore] base cells back to their places,\
 [llength $eco_restore_free] cells over them legalized again."

source $::env(FLOW_SCRIPTS)/eco_limits.tcl
eco_read_spef_except 7_0 [eco_changed_nets]
source $::env(FLOW_SCRIPTS)/trim_limits.tcl
eco_read_spef_except 7_0 [eco_changed_nets]
source $::env(FLOW_SCRIPTS)/trim_paths.tcl
eco_read_spef_except 7_0 [eco_changed_nets]
# Hold repair legalizes its buffers over the whole design, so every cell
# that stays in its place is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $::eco_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint \
  -skip_buffer_removal -max_iterations $::env(ECO_HOLD_MOVES) -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
eco_read_spef_except 7_0 [eco_changed_nets]
eco_figures "Timing after the ECO trim, changed nets estimated"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3

foreach object $held {
  $object setDoNotTouch 0
}
set changed [eco_route_end]

utl::info FLW 310 "ECO trim: [llength $changed] nets to route again."
orfs_write_db $::env(RESULTS_DIR)/7_1_trimmed.odb
orfs_write_sdc $::env(RESULTS_DIR)/7_1_trimmed.sdc
