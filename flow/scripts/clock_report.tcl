# ==========================================================================
# clock_report.tcl
# Clock tree arrivals, skew, slew and fanout
# ==========================================================================

# Run in OpenROAD with the flow's settings in the environment: CLOCK_DB,
# CLOCK_MODE (func or shift), CLOCK_CORNER (slow or fast), CLOCK_OUTPUT,
# and CLOCK_SPEF where the database has one.

set root     [file normalize [file join [file dirname [info script]] .. ..]]
set mode     $::env(CLOCK_MODE)
set corner   $::env(CLOCK_CORNER)
set table    [file join $::env(CLOCK_OUTPUT) ${mode}_$corner.txt]
set listing  [file join $::env(CLOCK_OUTPUT) ${mode}_${corner}_ports.txt]
set failures {}

proc fail {text} {
  global failures mode corner
  lappend failures $text
  puts "FAIL $mode $corner: $text"
}

# --------------------------------------------------------------------------
# Design, constraints and parasitics
# --------------------------------------------------------------------------

# one corner a session, macros by their own views
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CLOCK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The SDC is read before the tree is propagated, so its port delays stay
# on the ideal edge. Nothing below reads them, and measuring the tree
# inside the SDC would time the whole design twice.
cd $root
read_sdc flow/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# after the SDC, because a port load set after the parasitics is timed
# wrongly until they are read again
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "read from $::env(CLOCK_SPEF)"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# --------------------------------------------------------------------------
# Sinks
# --------------------------------------------------------------------------

set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

set macro_pins {}
foreach master $macro_masters {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master" *] \
                 -filter "is_register_clock == 1"] {
    dict set macro_pins [get_full_name $pin] 1
  }
}

# Every register and macro of the block takes the rising edge. The
# derates split each arrival into early and late, and their midpoint is
# the arrival that the port budgets count from.
set arrival     [dict create]
set sink_clocks [dict create]
set sinks       [dict create]
set unclocked   {}
foreach pin [all_registers -clock_pins] {
  set name   [get_full_name $pin]
  set clocks [get_property $pin clocks]
  set early  [get_property $pin arrival_min_rise]
  set late   [get_property $pin arrival_max_rise]
  if {![llength $clocks] || ![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e6 || abs($late) > 1e6} {
    lappend unclocked $name
    continue
  }
  dict set arrival $name [expr {($early + $late) / 2.0}]
  set kind [expr {[dict exists $macro_pins $name] ? "macros" : "registers"}]
  foreach clock $clocks {
    dict lappend sinks [get_name $clock] $kind $name
    dict lappend sink_clocks $name [get_name $clock]
  }
}

foreach name [lrange $unclocked 0 9] {
  fail "$name has no clock arrival"
}
if {[llength $unclocked] > 10} {
  fail "[expr {[llength $unclocked] - 10}] more sinks have no clock arrival"
}

set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
  set period([get_name $clock]) [get_property $clock period]
}

foreach clock $clock_names {
  foreach kind {registers macros} {
    set count($clock,$kind) 0
    set low($clock,$kind)   {}
    set high($clock,$kind)  {}
    set total               0.0
    if {![dict exists $sinks $clock]} {
      continue
    }
    foreach {found name} [dict get $sinks $clock] {
      if {$found ne $kind} {
        continue
      }
      set time [dict get $arrival $name]
      incr count($clock,$kind)
      set total [expr {$total + $time}]
      if {$low($clock,$kind) eq "" || $time < $low($clock,$kind)} {
        set low($clock,$kind) $time
      }
      if {$high($clock,$kind) eq "" || $time > $high($clock,$kind)} {
        set high($clock,$kind) $time
      }
    }
    if {$count($clock,$kind)} {
      set mean($clock,$kind) [expr {$total / $count($clock,$kind)}]
    }
  }
  if {!$count($clock,registers)} {
    fail "$clock reaches no register"
  }
}

# --------------------------------------------------------------------------
# Clock groups
# --------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_tops.tcl]

proc group_top {pin} {
  return [clock_group_top [[sta::sta_to_db_pin $pin] getNet]]
}

set group_rows {}
foreach clock $clock_names {
  if {![dict exists $sinks $clock]} {
    continue
  }
  set members [dict create]
  set kinds   [dict create]
  foreach {found name} [dict get $sinks $clock] {
    if {$found ne "registers"} {
      continue
    }
    lassign [group_top [get_pins $name]] top kind
    dict lappend members $top [dict get $arrival $name]
    dict set kinds $top $kind
  }
  set free {}
  dict for {top times} $members {
    if {[dict get $kinds $top] eq "free"} {
      lappend free {*}$times
    }
  }
  if {![llength $free]} {
    continue
  }
  set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  dict for {top times} $members {
    set group_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set distance   [expr {$group_mean - $free_mean}]
    lappend group_rows [list $clock $top [dict get $kinds $top] [llength $times] $group_mean $distance]
  }
  set group_free($clock) $free_mean
}

# Targets of the routed database, in the functional mode at the slow
# corner: the core clock's registers within 0.30 ns of each other, and each
# gate's registers within 0.10 ns of their clock's free registers.
if {$mode eq "func" && $corner eq "slow"} {
  set spread [expr {$high(core_clk,registers) - $low(core_clk,registers)}]
  if {$spread > 0.30} {
    fail [format "core_clk registers spread over %.3f ns, over the target of 0.30" $spread]
  }
  foreach row $group_rows {
    lassign $row clock top kind registers group_mean distance
    if {$kind eq "gated" && abs($distance) > 0.10} {
      fail [format "gate %s of %s: its %d registers %+.3f ns from the free registers, over the target of 0.10" \
              $top $clock $registers $distance]
    }
  }
}

# --------------------------------------------------------------------------
# Tree nets and pins
# --------------------------------------------------------------------------

# Each clock's nets are followed from its port through buffers, inverters
# and gates down to the register and macro clock pins. Every pin on them
# counts for the slew, and every net for the fanout limit of the kit.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set slew($name)    {0.0 {}}
  set sink($name)    {0.0 {}}
  set fanout($name)  {0 {}}
  set gates($name)   0
  set buffers($name) 0
  set port    [[ord::get_db_block] findBTerm [get_full_name [get_property $clock sources]]]
  set queue   [get_nets [[$port getNet] getName]]
  set visited [dict create]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {[dict exists $visited [get_full_name $net]]} {
      continue
    }
    dict set visited [get_full_name $net] 1

    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    # An antenna diode loads the net but is no fanout, as sign-off counts
    # it (run 18: two diodes beside a bank clock pin made a leaf of 7 read 9).
    set sinks {}
    foreach pin $loads {
      if {[get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_antennanp"} {
        lappend sinks $pin
      }
    }
    if {[llength $sinks] > [lindex $fanout($name) 0]} {
      set fanout($name) [list [llength $sinks] [get_full_name $net]]
    }
    if {[llength $sinks] > 8} {
      fail "tree net [get_full_name $net] of $name drives [llength $sinks] pins, over the limit of 8"
    }

    foreach pin [concat [get_pins -quiet -of_objects $net -filter "direction == output"] $loads] {
      set value [get_property $pin slew_max]
      if {[string is double -strict $value] && $value > [lindex $slew($name) 0]} {
        set slew($name) [list $value [get_full_name $pin]]
      }
    }

    foreach pin $loads {
      if {[get_property $pin is_register_clock]} {
        set value [get_property $pin slew_max]
        if {[string is double -strict $value] && $value > [lindex $sink($name) 0]} {
          set sink($name) [list $value [get_full_name $pin]]
        }
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        incr buffers($name)
      } else {
        incr gates($name)
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -of_objects $output]
        if {$next ne "NULL" && [llength [get_property $output clocks]]} {
          lappend queue $next
        }
      }
    }
  }
}

# --------------------------------------------------------------------------
# Registers on port paths
# --------------------------------------------------------------------------

# Window from the mean arrival of the clock's registers: 2% of the period
# or 300 ps, whichever is larger, and 3% or 500 ps for a macro. A register
# is on a port path when its data comes from an input through logic or
# it drives an output. test_mode and scan_en are held by case analysis in
# func mode. In shift mode scan_en reaches every register with 10 ns of
# its 50 ns period, so it is held to that budget further below instead of
# to the window.
set interfaces {
  "port 0 samples" in  {p0_sample_*}
  "port 1 samples" in  {p1_sample_*}
  "host read in"   in  {host_rd_en host_rd_addr* host_rd_release*}
  "host read out"  out {host_rd_data* host_rd_valid host_rd_ready* host_rd_slot*}
  "ring in"        in  {ring_in_*}
  "ring out"       out {ring_out_*}
  "status"         out {status_*}
  "scan in"        in  {scan_in*}
  "scan out"       out {scan_out*}
}

set port_rows  {}
set port_lines {}
foreach {interface direction patterns} $interfaces {
  set ports [get_ports $patterns]
  if {$direction eq "in"} {
    set found {}
    foreach pin [get_fanout -from $ports -endpoints_only -flat] {
      if {![get_property $pin is_port]} {
        lappend found {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] \
                            -filter "is_register_clock == 1"]
      }
    }
  } else {
    set found {}
    foreach pin [get_fanin -to $ports -startpoints_only -flat] {
      if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
        lappend found $pin
      }
    }
  }

  set names [lsort -unique [lmap pin $found { get_full_name $pin }]]
  if {![llength $names]} {
    fail "$interface reaches no register"
    continue
  }

  array unset tally
  foreach name $names {
    if {![dict exists $arrival $name]} {
      continue
    }
    set kind [expr {[dict exists $macro_pins $name] ? "macros" : "registers"}]
    foreach clock [dict get $sink_clocks $name] {
      if {![info exists mean($clock,registers)]} {
        continue
      }
      if {$kind eq "macros"} {
        set window [expr {max(0.03 * $period($clock), 0.500)}]
      } else {
        set window [expr {max(0.02 * $period($clock), 0.300)}]
      }
      set distance [expr {[dict get $arrival $name] - $mean($clock,registers)}]
      set outside  [expr {abs($distance) > $window}]
      lappend port_lines [format "%-16s %-9s %8.3f %7.3f  %-7s  %s" $interface $clock $distance $window \
                            [expr {$outside ? "outside" : "inside"}] $name]

      if {![info exists tally($clock,worst)]} {
        set tally($clock,registers) 0
        set tally($clock,macros)    0
        set tally($clock,outside)   0
        set tally($clock,worst)     [list $distance $window $name]
      }
      incr tally($clock,$kind)
      incr tally($clock,outside) $outside
      if {abs($distance) > abs([lindex $tally($clock,worst) 0])} {
        set tally($clock,worst) [list $distance $window $name]
      }
    }
  }

  foreach clock $clock_names {
    if {![info exists tally($clock,worst)]} {
      continue
    }
    lassign $tally($clock,worst) distance window name
    lappend port_rows [format "%-16s %-9s %9d %6d %7d %8.3f %7.3f  %s" $interface $clock \
                         $tally($clock,registers) $tally($clock,macros) $tally($clock,outside) \
                         $distance $window $name]
    if {$tally($clock,outside)} {
      fail [format "%d %s sinks on %s lie outside the window, the worst %s at %.3f ns" \
              $tally($clock,outside) $clock $interface $name $distance]
    }
  }
}

# --------------------------------------------------------------------------
# Scan enable in shift mode
# --------------------------------------------------------------------------

# The SDC states the port budgets against the tree's mean arrival once the
# tree is built, so it is read again for these paths, and the parasitics
# after it.
set enable_rows {}
if {$mode eq "shift"} {
  set ::clock_tree_built 1
  read_sdc flow/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay]
    if {![llength $paths]} {
      fail "scan enable has no $check path"
      continue
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    lappend enable_rows [format "%-6s %8.3f  %s" $check $slack [get_full_name [get_property $path endpoint]]]
    if {$slack < 0.0} {
      fail [format "scan enable misses its %s budget by %.3f ns at %s" $check [expr {-$slack}] \
              [get_full_name [get_property $path endpoint]]]
    }
  }
}

# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

set channel [open $table w]
puts $channel "Clock tree of [current_design], mode $mode, corner $corner"
puts $channel "Database    $::env(CLOCK_DB)"
puts $channel "Parasitics  $parasitics"
puts $channel ""
puts $channel "Arrivals at the clock pins in ns, each midway between early and late. The mean is over the registers."
puts $channel ""
puts $channel [format "%-9s %7s %9s %6s %8s %8s %8s %8s %9s %9s %10s" \
                 Clock Period Registers Macros Min Max Mean Skew "Macro min" "Macro max" "Macro skew"]
foreach clock $clock_names {
  set line [format "%-9s %7.3f %9d %6d" $clock $period($clock) $count($clock,registers) $count($clock,macros)]
  if {$count($clock,registers)} {
    append line [format " %8.3f %8.3f %8.3f %8.3f" $low($clock,registers) $high($clock,registers) \
                   $mean($clock,registers) [expr {$high($clock,registers) - $low($clock,registers)}]]
  } else {
    append line [format " %8s %8s %8s %8s" - - - -]
  }
  if {$count($clock,macros)} {
    append line [format " %9.3f %9.3f %10.3f" $low($clock,macros) $high($clock,macros) \
                   [expr {$high($clock,macros) - $low($clock,macros)}]]
  } else {
    append line [format " %9s %9s %10s" - - -]
  }
  puts $channel $line
}

puts $channel ""
puts $channel "Worst slew in ns over every pin of the tree (buffers, gates, clock pins) and over the register and"
puts $channel "macro clock pins alone, and the largest fanout of a tree net."
puts $channel ""
puts $channel [format "%-9s %7s %5s %6s  %-56s %6s  %-56s %6s  %s" \
                 Clock Buffers Gates Slew Pin "Sink" "Sink pin" Fanout Net]
foreach clock $clock_names {
  puts $channel [format "%-9s %7d %5d %6.3f  %-56s %6.3f  %-56s %6d  %s" $clock $buffers($clock) $gates($clock) \
                   {*}$slew($clock) {*}$sink($clock) {*}$fanout($clock)]
}

puts $channel ""
puts $channel "Clock groups: the registers behind each gate or root, their mean arrival and its distance"
puts $channel "from the mean of their clock's free registers, in ns."
puts $channel ""
puts $channel [format "%-9s %-56s %-5s %9s %8s %8s" Clock Top Kind Registers Mean Distance]
foreach row [lsort -index 5 -real $group_rows] {
  puts $channel [format "%-9s %-56s %-5s %9d %8.3f %+8.3f" {*}$row]
}

puts $channel ""
puts $channel "Registers on port paths, with the largest distance from their clock's mean in ns."
puts $channel "The window is 2% of the period or 300 ps, whichever is larger, and 3% or 500 ps for a macro."
puts $channel ""
puts $channel [format "%-16s %-9s %9s %6s %7s %8s %7s  %s" Interface Clock Registers Macros Outside Distance Window Register]
foreach row $port_rows {
  puts $channel $row
}

if {$mode eq "shift"} {
  puts $channel ""
  puts $channel "Worst slack in ns from the scan enable against its input budget."
  puts $channel ""
  puts $channel [format "%-6s %8s  %s" Check Slack Endpoint]
  foreach row $enable_rows {
    puts $channel $row
  }
}

puts $channel ""
foreach text $failures {
  puts $channel "FAIL $text"
}
if {[llength $failures]} {
  set verdict "CLOCK FAIL $mode $corner: [llength $failures] [expr {[llength $failures] == 1 ? "failure" : "failures"}]"
} else {
  set verdict "CLOCK PASS $mode $corner"
}
puts $channel $verdict
close $channel

set channel [open $listing w]
puts $channel [format "%-16s %-9s %8s %7s  %-7s  %s" Interface Clock Distance Window Place Register]
foreach line $port_lines {
  puts $channel $line
}
close $channel

puts $verdict
if {[llength $failures]} {
  exit 1
}
