# ==========================================================================
# clock_fanout.tcl
# Clock nets split to the kit's fanout limit
# ==========================================================================

# Where the branches of a small tree are all shorter than the buffer
# distance, the builder puts no buffer at the inner branch points, and the
# root drives every buffer of the lowest level. Run 25's tree gave the root
# of one gated history clock 16 loads. Each clock net with more loads than
# the limit gets one more level: its loads are halved by place until every
# group fits, and each group gets a buffer of the driver's kind at its
# centre. The group rounds that follow balance the new level.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set fanout_limit 8
set fanout_cell  sg13g2_buf_16
if {![info exists ::clock_fanout_count]} {
  set ::clock_fanout_count 0
}

proc fanout_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# loads as {iterm x y}, halved along their wider spread
proc fanout_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap entry $loads {lindex $entry 1}]
  set ys [lmap entry $loads {lindex $entry 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [fanout_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [fanout_groups [lrange $sorted $half end] $limit]]
}

set split 0
set added 0
for {set pass 0} {$pass < 4} {incr pass} {
  set wide {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [fanout_driver $net] eq ""} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
      }
    }
    if {[llength $loads] > $fanout_limit} {
      lappend wide [list $net $loads]
    }
  }
  if {[llength $wide] == 0} {
    break
  }
  foreach entry $wide {
    lassign $entry net loads
    set driver [fanout_driver $net]
    set cell   [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $cell]} {
      set cell $fanout_cell
    }
    foreach group [fanout_groups $loads $fanout_limit] {
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach load $group {
        lassign $load iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set count [llength $group]
      set x [expr {double($sum_x) / $count / $dbu}]
      set y [expr {double($sum_y) / $count / $dbu}]
      set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
        -location [list $x $y] -buffer_name clkfan_[incr ::clock_fanout_count]]
      [[[$block findInst [get_full_name $buffer]] findITerm X] getNet] setSigType CLOCK
      incr added
    }
    utl::info FLW 306 "Clock net [$net getName] of [llength $loads] loads split into a level of buffers."
    incr split
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [fanout_driver $net] eq ""} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > $fanout_limit} {
    utl::error FLW 307 "Clock net [$net getName] still drives $loads loads."
  }
}
utl::info FLW 308 "Split $split clock nets over the fanout limit with $added buffers."
