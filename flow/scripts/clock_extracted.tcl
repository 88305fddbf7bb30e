# ==========================================================================
# clock_extracted.tcl
# The core clock balanced again on the routed database's extraction
# ==========================================================================

# The tree stage balances the clock groups and pads the early leaves on
# estimated parasitics, and the closure stage moves outlying leaves on the
# global routes, whose group means can lie a quarter of a nanosecond from
# the extraction's. This step runs the same three steps again with every
# net that they leave alone read from the extraction:
# the early groups are delayed at their tops (clock_groups.tcl's pads),
# eco_clock_leaves.tcl moves the late leaves onto earlier nets of their
# group, and clock_padding.tcl delays the early leaves to the clock's mean.
# Only the nets whose pins they change are estimated, from the placement,
# and those are short nets beside the new buffers and the moved leaves'
# inputs. Hold is repaired after it, and only the changed nets are
# routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_corners.tcl
source $::env(FLOW_SCRIPTS)/eco_route.tcl
load_design 7_0_trim.odb 7_0_trim.sdc
set_propagated_clock [all_clocks]

remove_fillers
eco_read_spef 7_0
eco_figures "Timing of the trim database"

source $::env(FLOW_SCRIPTS)/clock_tops.tcl

# core clock registers: spread of their arrivals and the gate groups'
# distances from the free registers, as the clock report reads them (the
# late arrival over the late derate, since the session's early arrival is
# the fast corner's)
proc balance_figures {title} {
  set block [ord::get_db_block]
  set sums [dict create]
  set kinds [dict create]
  set low 1e9
  set high -1e9
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] < 0} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set arrival [expr {[get_property $pin arrival_max_rise] / 1.05}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set total [expr {$total + $arrival}]
    incr count
    lassign [clock_group_top [$iterm getNet]] top kind
    dict set kinds $top $kind
    dict update sums $top entry {
      lassign [expr {[info exists entry] ? $entry : {0.0 0}}] sum number
      set entry [list [expr {$sum + $arrival}] [expr {$number + 1}]]
    }
  }
  set free_sum 0.0
  set free_count 0
  dict for {top entry} $sums {
    lassign $entry sum number
    if {[dict get $kinds $top] eq "free"} {
      set free_sum [expr {$free_sum + $sum}]
      incr free_count $number
    }
  }
  set free_mean [expr {$free_sum / max($free_count, 1)}]
  set worst 0.0
  set worst_top ""
  set over 0
  dict for {top entry} $sums {
    lassign $entry sum number
    set distance [expr {$sum / $number - $free_mean}]
    if {[dict get $kinds $top] eq "gated" && abs($distance) > 0.10} {
      incr over
    }
    if {[dict get $kinds $top] eq "gated" && abs($distance) > abs($worst)} {
      set worst $distance
      set worst_top $top
    }
  }
  utl::info FLW 300 [format "%s: core clock registers %.3f to %.3f ns (spread %.3f, mean %.3f);\
    %d gate groups over 0.10 ns from the free registers, the farthest %s at %+.3f ns." \
    $title $low $high [expr {$high - $low}] [expr {$total / $count}] $over $worst_top $worst]
}

# --------------------------------------------------------------------------
# The three steps on the extraction
# --------------------------------------------------------------------------

eco_route_begin

# The steps measure the tree with estimate_parasitics and legalize their
# buffers with detailed_placement. Here a measurement reads the extraction
# with the changed nets estimated, and legalization waits for
# eco_route_end, which holds every other cell in its place.
rename estimate_parasitics balance_estimate_parasitics
rename detailed_placement balance_detailed_placement
set ::balance_reading 0
proc estimate_parasitics {args} {
  if {$::balance_reading} {
    return [balance_estimate_parasitics {*}$args]
  }
  set ::balance_reading 1
  eco_read_spef_except 7_0 [eco_changed_nets]
  set ::balance_reading 0
}
proc detailed_placement {args} {}

balance_figures "Extraction before the step"
# The tree stage pads every group up to the latest. On the extraction
# that chases the latest group upwards: a pad of sg13g2_buf_4 adds 0.126
# ns, and the padded free tree under clkbuf_regs_1_ became the new latest
# (first trial of run 24). Here each group that lies more than half a
# step before the target gets pads up to it, and later groups are left:
# the target is the register mean plus group_margin.
source $::env(FLOW_SCRIPTS)/clock_groups.tcl
set group_margin 0.06

proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] < 0
        || [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

set_propagated_clock [all_clocks]
set ::group_in_core [dict create]
set ::group_top_pin [dict create]
set ::clock_group_pads 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clock_group_pad_(\d+)$} [$inst getName] -> index]} {
    set ::clock_group_pads [expr {max($::clock_group_pads, $index)}]
  }
}
set means  [group_means -placement]
set target [expr {[register_mean] + $group_margin * 1.05}]
set first_pads $::clock_group_pads

# first round: one pad for each group more than half a step early, which
# measures the step
set step_guess 0.126
set padded [dict create]
dict for {name mean} $means {
  if {$target - $mean > 0.5 * $step_guess} {
    pad_top $name $::group_fine_cell 1
    dict set padded $name $mean
  }
}
set after [group_means -placement]
set added [dict size $padded]

# second round: the rest of each group's pads by its measured step
dict for {name mean} $padded {
  set step [expr {max([dict get $after $name] - $mean, 0.02)}]
  set more [expr {min($::group_limit - 1, int(floor(($target - [dict get $after $name]) / $step + 0.5)))}]
  if {$more > 0} {
    pad_top $name $::group_fine_cell $more
    incr added $more
  }
}
set final [group_means -placement]
dict for {name mean} $means {
  utl::info FLW 302 [format "Clock group %s: %.3f ns, was %.3f ns (target %.3f ns, late arrivals)." \
    $name [dict get $final $name] $mean $target]
}
utl::info FLW 303 "Clock groups: $added pads at [dict size $padded] tops."
balance_figures "After the groups"
source $::env(FLOW_SCRIPTS)/eco_clock_leaves.tcl
estimate_parasitics
balance_figures "After the late leaves"
source $::env(FLOW_SCRIPTS)/clock_padding.tcl
estimate_parasitics
balance_figures "After the early leaves"

rename estimate_parasitics {}
rename detailed_placement {}
rename balance_estimate_parasitics estimate_parasitics
rename balance_detailed_placement detailed_placement

# --------------------------------------------------------------------------
# Hold, and the changed nets
# --------------------------------------------------------------------------

eco_read_spef_except 7_0 [eco_changed_nets]
eco_figures "Timing after the clock step, changed nets estimated"
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint \
  -max_iterations $::env(ECO_HOLD_MOVES) -verbose
eco_read_spef_except 7_0 [eco_changed_nets]
eco_figures "Timing after hold repair, changed nets estimated"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3
set changed [eco_route_end]

utl::info FLW 301 "Clock step: [llength $changed] nets to route again."
orfs_write_db $::env(RESULTS_DIR)/7_1_balanced.odb
orfs_write_sdc $::env(RESULTS_DIR)/7_1_balanced.sdc
