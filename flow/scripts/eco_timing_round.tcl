# ==========================================================================
# eco_timing_round.tcl
# Limit step and timing repair on the ECO revision's routed database
# ==========================================================================

# The change session repairs only the slew and capacitance of the patch's
# own nets, with every base cell held. On run 20's ECO revision the tie
# equalities of the patch loaded the add-compare-select's sums, and sign-off
# read setup -0.178 ns on 18 endpoints, the worst of them through two base
# fanout buffers of size 1 that a held repair may not change.
#
# This round reads the ECO stage's own extraction of the routed revision
# and repairs it as the closure stage's round repairs the base: a buffer at
# each pin over its limit, slew and capacitance within a margin, then setup
# and hold. The revision's frozen placement and clock tree bound the moves:
#   - cells are sized only within their footprint, so no kept cell moves;
#   - no buffer is removed, since a removed base cell would be a change of
#     the base placement;
#   - clock nets and their drivers are held, so the tree stays as built.
# The stage routes the changed nets again only when the round changed any.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_corners.tcl
source $::env(FLOW_SCRIPTS)/eco_route.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

remove_fillers
eco_read_spef $::env(ECO_ROUND_SPEF)
eco_figures "Timing of the routed ECO revision"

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
utl::info FLW 280 "ECO round: [llength $held] clock nets and drivers held."

eco_route_begin
source $::env(FLOW_SCRIPTS)/eco_limits.tcl
eco_read_spef_except $::env(ECO_ROUND_SPEF) [eco_changed_nets]

# Pins near their limits: on run 22's closure round, fanout15948/X read
# under its 300 fF in the extraction before the round and 320 fF after
# the route of the round's changed nets, with the same connections, from
# the new wires beside it. A 10% margin on this extraction covers that.
# A trial on run 20's ECO revision: 3 slew, 5 fanout and 10 capacitance
# pins within the margins, 6 buffers.
log_cmd repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint -verbose
eco_read_spef_except $::env(ECO_ROUND_SPEF) [eco_changed_nets]
# No rebuffering: in a trial on run 20's ECO revision the setup repair
# inserted and rolled back buffers for 90 iterations at one endpoint, and
# its result, +0.117 ns in the estimate, routed to -0.678 ns through a
# chain of ten rebuffer cells of size 1 before u_sequencer's result[15].
log_cmd repair_timing -setup -setup_margin 0.2 -repair_tns 100 -match_cell_footprint \
  -skip_buffer_removal -skip_buffering -max_iterations $::env(ECO_SETUP_MOVES) -verbose
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint \
  -skip_buffer_removal -max_iterations $::env(ECO_HOLD_MOVES) -verbose
eco_read_spef_except $::env(ECO_ROUND_SPEF) [eco_changed_nets]
eco_figures "Timing after the ECO round, changed nets estimated"

foreach object $held {
  $object setDoNotTouch 0
}
set changed [eco_route_end]

set count [open $::env(RESULTS_DIR)/7_2_repair.count w]
puts $count [llength $changed]
close $count

orfs_write_db $::env(RESULTS_DIR)/7_2_repaired.odb
orfs_write_sdc $::env(RESULTS_DIR)/7_2_repaired.sdc
