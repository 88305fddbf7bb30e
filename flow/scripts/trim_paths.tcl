# ==========================================================================
# trim_paths.tcl
# Buffers at slow drivers of long nets on the last setup paths
# ==========================================================================

# Sourced by the trim stage between eco_route_begin and eco_route_end, on
# the extraction of the closure database. Run 22's last setup path (the
# arithmetic unit, -0.017 ns) spent 1.9 ns in three gates of a single
# size, a nand4_1 and two nand3_1, each driving 41 to 49 fF of wire to a
# load up to 450 um away. Sizing cannot speed them, and the closure
# stage's repair leaves buffering out, since its rebuffering strung
# chains that routing then made slower. Here each such stage of a path
# within the margin gets one strong buffer beside its driver that takes
# all the net's loads, so that the gate drives one input over a short
# wire and the buffer drives the long one. A stage is taken when its
# driver takes at least trim_min_delay and its net at least trim_min_cap.
# Clock nets and the tree's cells are left alone.

set trim_buffer_cell sg13g2_buf_8
set trim_margin      0.15
set trim_min_delay   0.30
set trim_min_cap     0.025
set trim_paths       50
set trim_most        20

# output pins of slow drivers on long nets, in the order of the paths,
# read from the path report: a driver's line gives its fanout, load, slew,
# delay, arrival, edge, pin and cell
proc trim_candidates {} {
  global trim_margin trim_min_delay trim_min_cap trim_paths
  # the report runs in a scope of its own, so it takes the values, and an
  # error in it would leave the text empty
  set report [list report_checks -path_delay max -group_path_count $trim_paths \
    -endpoint_path_count 1 -slack_max $trim_margin -fields {fanout cap slew} -digits 4]
  with_output_to_variable text $report
  if {![string match "*slack*" $text]} {
    # an empty report stands only when the worst setup slack, read apart
    # from the report, is itself beyond the margin
    set worst 1e30
    foreach corner {slow fast} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
      if {$slack < $worst} { set worst $slack }
    }
    if {[string trim $text] eq "No paths found." && $worst > $trim_margin} {
      utl::info FLW 297 "No path within $trim_margin ns (worst setup slack [format %.3f $worst] ns): no driver takes a buffer."
      return {}
    }
    utl::error FLW 295 "No path within $trim_margin ns in the report: [string range $text 0 200]"
  }
  set pins {}
  set path {}
  set seen [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*[0-9]+\s+([0-9.]+)\s+[0-9.]+\s+([0-9.]+)\s+[0-9.]+\s+[v^]\s+(\S+)\s+\((\S+)\)} \
           $line -> cap delay name cell]} {
      lappend path [list $name $cell $delay $cap]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      foreach stage $path {
        lassign $stage name cell delay cap
        set lib_cell [lindex [get_lib_cells */$cell] 0]
        if {$lib_cell eq ""} {
          utl::error FLW 294 "Cell $cell of $name on a setup path is not in the libraries."
        }
        if {$delay >= $trim_min_delay && $cap >= $trim_min_cap && ![dict exists $seen $name]
            && ![$lib_cell is_buffer] && ![$lib_cell is_inverter]} {
          dict set seen $name 1
          lappend pins [list $name $delay $cap $slack]
        }
      }
      set path {}
    }
  }
  return $pins
}

set candidates [trim_candidates]
if {[llength $candidates] > $trim_most} {
  utl::warn FLW 290 "[llength $candidates] slow drivers on long nets; the first $trim_most take a buffer."
  set candidates [lrange $candidates 0 [expr {$trim_most - 1}]]
}

set trim_buffers 0
foreach candidate $candidates {
  lassign $candidate name delay cap slack
  set iterm [limit_iterm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 291 "Driver $name on a setup path is not in the database."
  }
  set net [$iterm getNet]
  if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} {
    continue
  }
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads [limit_sta_pin $load]
    }
  }
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  incr trim_buffers
  insert_buffer -buffer_cell $trim_buffer_cell -net [get_nets [$net getName]] -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_trim_buffer_$trim_buffers
  utl::info FLW 292 [format "Trim buffer %d beside %s: %.3f ns into %.1f fF, path slack %.3f ns, %d loads." \
    $trim_buffers $name $delay [expr {$cap * 1000.0}] $slack [llength $loads]]
}
utl::info FLW 293 "$trim_buffers buffers at slow drivers of long nets on paths within $trim_margin ns."
