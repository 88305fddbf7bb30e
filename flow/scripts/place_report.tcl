# ==========================================================================
# place_report.tcl
# Timing of the placed design at both corners
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [file join $::env(REPORTS_DIR) place_timing.rpt]
set channel [open $report w]

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    set line [format "%-4s %-3s worst slack %8.3f ns   total negative slack %10.3f ns" \
      $corner $side $worst $total]
    puts $line
    puts $channel $line
  }
}
close $channel

report_checks -path_delay max -scenes slow -group_path_count 20 -format end \
  >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} \
  >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# --------------------------------------------------------------------------
# Nets across the macro rows
# --------------------------------------------------------------------------

# Signal nets with pins on both sides of a band of macro rows must pass
# the channels beside the macros. Their count sizes the channels.
set block [ord::get_db_block]
set banks [dict create]
foreach inst [$block getInsts] {
  if {[regexp {u_port(\d).*bank\D*(\d)} [$inst getName] -> port bank]} {
    dict set banks $port,$bank [$inst getBBox]
  }
}

set bands [dict create \
  "port 0 banks 2 to 5" [list [[dict get $banks 0,4] yMin] [[dict get $banks 0,2] yMax]] \
  "port 1 banks 2 to 5" [list [[dict get $banks 1,2] yMin] [[dict get $banks 1,4] yMax]]]

set channel [open $report a]
dict for {band span} $bands {
  lassign $span low high
  set crossing 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set below 0
    set above 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      if {$y < $low} {
        set below 1
      } elseif {$y > $high} {
        set above 1
      }
    }
    if {$below && $above} {
      incr crossing
    }
  }
  puts $channel "nets across $band: $crossing"
}
close $channel
