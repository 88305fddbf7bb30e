# ==========================================================================
# eco_limits.tcl
# Buffers for the slew and capacitance misses that the repair leaves
# ==========================================================================

# Sourced by the closure stage after its repair, between eco_route_begin
# and eco_route_end. repair_design judges each net on its own estimate,
# which lies below the extraction on nets that route round the macros:
# with 20% margins it still left run 20's slew miss at a bank's data pin
# and three capacitance misses that the extraction shows. Each pin that
# the timing still finds over its limit gets a buffer:
#   - a driver over its limit, a strong buffer beside it that takes all
#     its loads, so that it drives a short wire and one input;
#   - a load over its slew limit, a buffer beside it that takes it alone.
# Clock nets are left to the tree.

set limit_buffer_cell sg13g2_buf_8
set limit_most        50

proc limit_violators {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators -format end
  }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# the database pin of a reported name, which the report prints without
# the escapes of the database's names
proc limit_iterm {name} {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set pin_name  [string range $name [expr {$slash + 1}] end]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $inst_name} {
      return [$inst findITerm $pin_name]
    }
  }
  return "NULL"
}

proc limit_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set violators [limit_violators]
if {[llength $violators] > $limit_most} {
  utl::warn FLW 270 "[llength $violators] pins over their limits; the first $limit_most take a buffer."
  set violators [lrange $violators 0 [expr {$limit_most - 1}]]
}

set limit_buffers 0
set limit_done [dict create]
foreach name $violators {
  set iterm [limit_iterm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::warn FLW 271 "Pin $name over its limit is not in the database."
    continue
  }
  set net [$iterm getNet]
  if {[$net getSigType] eq "CLOCK" || [$net isSpecial] || [dict exists $limit_done [$net getName]]} {
    continue
  }
  if {[$iterm isOutputSignal]} {
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [limit_sta_pin $load]
      }
    }
    dict set limit_done [$net getName] 1
  } else {
    set loads [list [limit_sta_pin $iterm]]
  }
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  incr limit_buffers
  insert_buffer -buffer_cell $limit_buffer_cell -net [get_nets [$net getName]] -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_limit_buffer_$limit_buffers
  utl::info FLW 272 "Limit buffer $limit_buffers beside $name ([llength $loads] loads)."
}
utl::info FLW 273 "$limit_buffers buffers for [llength $violators] pins over their slew or capacitance limits."
