# ==========================================================================
# eco_change.tcl
# Change order patched into the routed base database
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_route.tcl
load_design 7_0_base.odb 7_0_base.sdc
set_propagated_clock [all_clocks]

# the patch of eco/cone_patch.py: patch_exchange, patch_cells, patch_flops and
# patch_rewires
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Liberty limits every output to a fanout of 8.
set ::fanout_limit 8

# A spare gate serves a patch gate of its type within this distance of the
# patch gate's place.
set spare_reach [expr {150 * $dbu}]

# --------------------------------------------------------------------------
# Netlist helpers
# --------------------------------------------------------------------------

proc is_antenna {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# signal inputs and output ports that a net drives
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_antenna [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_fanout {net} {
  set fanout [llength [net_loads $net]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr fanout
    }
  }
  return $fanout
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Verilog gives names as written, the database escapes their brackets.
proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# places of a net's pins, in database units
proc net_points {net} {
  if {[dict exists $::eco_points $net]} {
    return [dict get $::eco_points $net]
  }
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isPlaced] && ![is_antenna $inst]} {
      lappend points [$inst getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [$box xCenter] [$box yCenter]]
  }
  dict set ::eco_points $net $points
  return $points
}

# distance from a place to the nearest pin of a net, and that pin's place
proc net_distance {net x y} {
  set best ""
  set best_point ""
  foreach point [net_points $net] {
    lassign $point point_x point_y
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set best_point $point
    }
  }
  return [list $best $best_point]
}

# The equal net nearest to a place that has room for one more load, or
# the nearest of all where every one is full.
proc nearest_net {names x y} {
  set best ""
  set best_distance ""
  set full ""
  set full_distance ""
  foreach name $names {
    set net [find_net $name]
    if {$net eq "NULL"} {
      utl::error FLW 240 "The patch names the net $name, which the base lacks."
    }
    set distance [lindex [net_distance $net $x $y] 0]
    if {$distance eq ""} {
      continue
    }
    if {[net_fanout $net] < $::fanout_limit} {
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    } elseif {$full eq "" || $distance < $full_distance} {
      set full $net
      set full_distance $distance
    }
  }
  if {$best eq ""} {
    set best $full
  }
  if {$best eq ""} {
    set best [find_net [lindex $names 0]]
  }
  return $best
}

# A reference of the patch names the equal nets of the base, a new net or
# the output of the spare flop that took a new register. A base reference
# takes the equal net nearest to the place of the new load.
proc eco_net {reference {place {}}} {
  set block [ord::get_db_block]
  lassign $reference kind name
  switch $kind {
    base {
      if {[llength $name] == 1} {
        set net [find_net [lindex $name 0]]
        if {$net eq "NULL"} {
          utl::error FLW 240 "The patch names the net $name, which the base lacks."
        }
        return $net
      }
      if {$place eq ""} {
        utl::error FLW 253 "The equal nets $name need the place of their load."
      }
      return [nearest_net $name {*}$place]
    }
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    flop {
      return [[[$block findInst [dict get $::eco_spare_of $name]] findITerm Q] getNet]
    }
  }
  utl::error FLW 241 "Unknown net reference $reference in the patch."
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 242 "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin."
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_released $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::eco_loaded $net
  lappend ::eco_changed_pins [list [$inst getName] $pin]
  dict unset ::eco_points $net
}

# the clock gate or port behind a clock net, through the tree's buffers
# and inverters
proc clock_source {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [$inst getName]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        break
      }
    }
  }
  return ""
}

proc liberty_cell {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell eq "NULL" ? "" : $cell}]
}

proc is_repeater {inst} {
  set cell [liberty_cell $inst]
  return [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
}

# centre of a list of instances, in database units
proc mean_place {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# loads halved across their wider extent until no part is over the limit
proc load_groups {loads} {
  if {[llength $loads] <= $::fanout_limit} {
    return [list $loads]
  }
  set places [lmap iterm $loads {[$iterm getInst] getLocation}]
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted {}
  foreach iterm $loads place $places {
    lappend sorted [list $iterm [lindex $place $axis]]
  }
  set sorted [lmap entry [lsort -integer -index 1 $sorted] {lindex $entry 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]]] \
    [load_groups [lrange $sorted $half end]]]
}

# The nets once each, in the order of their names. A sort of the objects
# themselves follows their addresses, which differ from run to run, and
# the buffers were named in a different order each time.
proc nets_by_name {nets} {
  set named [dict create]
  foreach net $nets {
    dict set named [$net getName] $net
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

# A buffer on net beside its given loads, which move to its output
proc load_buffer {master name net loads x y} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::eco_changed_pins [list $name A] [list $name X]
  return $buffer
}

# A net over the limit drives buffers instead, each beside its group of
# loads, and the buffers in turn are split while they are too many.
proc split_fanout {net} {
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set buffers {}
  while {[llength [net_loads $net]] > $::fanout_limit} {
    foreach group [load_groups [net_loads $net]] {
      set name eco_split_buffer_$::eco_splits
      incr ::eco_splits
      lassign [mean_place [lmap iterm $group {$iterm getInst}]] x y
      lappend buffers [load_buffer $master $name $net $group $x $y]
    }
  }
  return $buffers
}

set ::eco_splits   0
set ::eco_released {}
set ::eco_loaded   {}
set ::eco_points   [dict create]
set ::eco_changed_pins {}

# --------------------------------------------------------------------------
# Start
# --------------------------------------------------------------------------

remove_fillers
eco_route_begin

set fanout_before [dict create]
foreach net [$block getNets] {
  dict set fanout_before [$net getName] [net_fanout $net]
}

# Setup slack of each base net that the patch names, before the change,
# on the base's extracted parasitics of the slow corner (7_0_extract). The
# placement estimate alone missed up to 1 ns of the routed wire delay on
# the record field paths, so base nets that the taps below must protect
# showed more than 1 ns of slack.
estimate_parasitics -placement
read_spef -corner slow $::env(RESULTS_DIR)/7_0_base_slow.spef
set base_slack [dict create]
foreach reference [concat \
    [lmap entry $patch_cells {lindex $entry 2}] \
    [lmap entry $patch_flops {lindex $entry 4}] \
    [lmap entry $patch_rewires {lrange $entry 1 2}]] {
  foreach {pin ref} $reference {
    if {[lindex $ref 0] ne "base"} {
      continue
    }
    foreach name [lindex $ref 1] {
      set net [find_net $name]
      if {$net eq "NULL" || [dict exists $base_slack [$net getName]]} {
        continue
      }
      set driver [net_driver $net]
      if {$driver ne ""} {
        set pin_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        dict set base_slack [$net getName] [get_property [get_pins $pin_name] slack_max]
      }
    }
  }
}
utl::info FLW 259 "ECO: setup slack of [dict size $base_slack] base nets that the patch names."

# --------------------------------------------------------------------------
# Tie rule
# --------------------------------------------------------------------------

# The two tie cells have the same outline, so the new one takes the old
# one's place. It takes the name of the RTL's tie-rule instance, which
# the patch gives: sign-off's proof against the RTL pairs that kit cell
# by its name (see eco/cone_patch.py).
set tie_low [$db findMaster sg13g2_tielo]
set tie_rule_cells [dict create]
foreach entry $patch_exchange {
  lassign $entry name new_name
  set inst [find_inst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_tiehi"} {
    utl::error FLW 243 "No tie-high cell $name to exchange."
  }
  set net [[$inst findITerm L_HI] getNet]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  if {[$block findInst $new_name] ne "NULL"} {
    utl::error FLW 281 "The tie-rule cell $name cannot take the name $new_name."
  }
  set inst [odb::dbInst_create $block $tie_low $new_name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm L_LO] connect $net
  dict set tie_rule_cells $new_name 1
}
utl::info FLW 244 "ECO: [llength $patch_exchange] tie-rule cells exchanged for sg13g2_tielo."

# --------------------------------------------------------------------------
# New registers on spare flops
# --------------------------------------------------------------------------

# A new register takes a spare flop on a leaf of its own clock gate. The
# spare already is a sink of the tree and a link of a scan chain, so the
# tree and the chains stay as built.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend spare_flops [list [$inst getName] [clock_source [[$inst findITerm CLK] getNet]]]
  }
}
set spare_flops [lsort -dictionary -index 0 $spare_flops]

set ::eco_spare_of [dict create]
set taken [dict create]
foreach entry $patch_flops {
  lassign $entry key register master gate pins
  set chosen ""
  foreach spare $spare_flops {
    lassign $spare name source
    if {$source eq $gate && ![dict exists $taken $name]} {
      set chosen $name
      break
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 245 "No spare flip-flop left on the clock of $gate for $key."
  }
  dict set taken $chosen 1
  dict set ::eco_spare_of $key $chosen
}
foreach entry $patch_flops {
  lassign $entry key register master gate pins
  set inst [$block findInst [dict get $::eco_spare_of $key]]
  $inst setDoNotTouch 0
  foreach {pin reference} $pins {
    connect_pin $inst $pin [eco_net $reference [$inst getLocation]]
  }
  utl::info FLW 246 "ECO: $key on [$inst getName], clock [[[$inst findITerm CLK] getNet] getName]."
}

# --------------------------------------------------------------------------
# Patch gates
# --------------------------------------------------------------------------

# A gate input with a choice of equal nets is connected once the gate's
# place is known.
set new_cells {}
set choices [dict create]
foreach entry $patch_cells {
  lassign $entry name master_name pins output_pin output_net
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 247 "No master $master_name for $name."
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin reference} $pins {
    if {[lindex $reference 0] eq "base" && [llength [lindex $reference 1]] > 1} {
      dict lappend choices $name [list $pin [lindex $reference 1]]
    } else {
      connect_pin $inst $pin [eco_net $reference]
    }
  }
  connect_pin $inst $output_pin [eco_net [list new $output_net]]
  lappend new_cells $inst
}

foreach entry $patch_rewires {
  lassign $entry name pin reference
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 248 "No register $name to rewire."
  }
  connect_pin $inst $pin [eco_net $reference [$inst getLocation]]
}

# Each new cell goes to the mean place of its connections, the new cells
# at their last estimate, which settles in a few rounds. A net of the base
# counts with its pin nearest to the estimate, and so does the nearest of
# an input's equal nets, because a cell at the mean of a long net's loads
# would drive a long wire.
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
# A gate that drives a register's data pin is placed beside the flop, so
# that its output wire is short and its inputs' wires are driven by the
# gates behind it. A spare flop can lie away from the logic that it
# serves, and port 1's tie flag gate at the mean of its connections drove
# its flop over 240 um of wire.
set register_place [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [net_loads $net] {
      set flop [$load getInst]
      if {[string match sg13g2_sdf* [[$flop getMaster] getName]]
          && [[$load getMTerm] getName] eq "D"} {
        dict set register_place [$inst getName] [$flop getLocation]
      }
    }
  }
}

set place [dict create]
for {set round 0} {$round < 12} {incr round} {
  foreach inst $new_cells {
    set name [$inst getName]
    if {[dict exists $register_place $name]} {
      dict set place $name [dict get $register_place $name]
      continue
    }
    set estimate [expr {[dict exists $place $name] ? [dict get $place $name] : ""}]
    set points {}
    set drivers {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[dict exists $fanout_before [$net getName]]} {
        if {$estimate ne ""} {
          lappend points {*}[lrange [net_distance $net {*}$estimate] 1 1]
        } else {
          set driver [net_driver $net]
          if {$driver ne ""} {
            lappend drivers [[$driver getInst] getLocation]
          }
        }
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set other_name [$neighbour getName]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $new_names $other_name]} {
          if {[dict exists $place $other_name]} {
            lappend points [dict get $place $other_name]
          }
        } else {
          lappend points [$neighbour getLocation]
        }
      }
    }
    if {[dict exists $choices $name]} {
      foreach choice [dict get $choices $name] {
        set names [lindex $choice 1]
        if {$estimate ne ""} {
          set net [nearest_net $names {*}$estimate]
          lappend points {*}[lrange [net_distance $net {*}$estimate] 1 1]
        } else {
          set driver [net_driver [find_net [lindex $names 0]]]
          if {$driver ne ""} {
            lappend drivers [[$driver getInst] getLocation]
          }
        }
      }
    }
    if {$points eq ""} {
      set points $drivers
    }
    if {$points ne ""} {
      set sum_x 0
      set sum_y 0
      foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      set count [llength $points]
      dict set place $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

set chosen 0
foreach inst $new_cells {
  set name [$inst getName]
  if {![dict exists $choices $name]} {
    continue
  }
  if {![dict exists $place $name]} {
    utl::error FLW 252 "$name connects to no placed cell."
  }
  foreach choice [dict get $choices $name] {
    lassign $choice pin names
    connect_pin $inst $pin [nearest_net $names {*}[dict get $place $name]]
    incr chosen
  }
}
utl::info FLW 254 "ECO: $chosen gate inputs on the nearest of their equal nets."

# --------------------------------------------------------------------------
# Spare gates
# --------------------------------------------------------------------------

set spare_gates [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![string match *_tie_* $name]
      && ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict lappend spare_gates [[$inst getMaster] getName] $inst
  }
}

# A gate beside a register, and a gate that drives one, take no spare
# gate. A spare up to 150 um away put a long wire into the last gate of
# port 1's tie flag.
set register_inputs [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [net_loads $net] {
      if {[dict exists $register_place [[$load getInst] getName]]} {
        dict set register_inputs [$inst getName] 1
      }
    }
  }
}

set kept {}
set spares_taken {}
set spares_used 0
foreach inst $new_cells {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $place [$inst getName]]
      || [dict exists $register_place [$inst getName]]
      || [dict exists $register_inputs [$inst getName]]} {
    lappend kept $inst
    continue
  }
  lassign [dict get $place [$inst getName]] x y
  set best ""
  set best_distance $spare_reach
  if {[dict exists $spare_gates $master_name]} {
    foreach spare [dict get $spare_gates $master_name] {
      lassign [$spare getLocation] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance < $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    lappend kept $inst
    continue
  }
  dict set spare_gates $master_name [lsearch -all -inline -not -exact [dict get $spare_gates $master_name] $best]
  $best setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      connect_pin $best $pin $net
    }
  }
  odb::dbInst_destroy $inst
  lappend spares_taken [$best getName]
  incr spares_used
}
set new_cells $kept
utl::info FLW 249 "ECO: $spares_used patch gates on spare cells, [llength $new_cells] new cells."
utl::info FLW 264 "ECO: [dict size $register_place] patch gates beside the registers that they drive."

set core [$block getCoreArea]
foreach inst $new_cells {
  if {![dict exists $place [$inst getName]]} {
    utl::error FLW 252 "[$inst getName] connects to no placed cell."
  }
  lassign [dict get $place [$inst getName]] x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# Taps on critical nets
# --------------------------------------------------------------------------

# A base net with less setup slack than this passes its new loads to a
# buffer at its own pin nearest to them, so that its paths see one small
# load and not the patch's wires and gates. So does a net with a new load
# farther than tap_reach from its own pins, because the gates beside the
# spare flops drew port 1's decoder start over 0.3 pF of wire, and the
# enable of that decoder's clock gate missed by 0.39 ns.
set tap_slack  1.0
set tap_reach  [expr {100 * $dbu}]
set tap_master [$db findMaster sg13g2_buf_1]
set taps 0
foreach net [nets_by_name $::eco_loaded] {
  set name [$net getName]
  if {![dict exists $base_slack $name]} {
    continue
  }
  set moved {}
  set kept {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([dict exists $new_names [$inst getName]]
        || [string match spare_* [$inst getName]])} {
      lappend moved $iterm
    } elseif {[$inst isPlaced] && ![is_antenna $inst]} {
      lappend kept $inst
    }
  }
  if {$moved eq "" || $kept eq ""} {
    continue
  }
  set reach 0
  foreach iterm $moved {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set distances [lmap inst $kept {
      lassign [$inst getLocation] pin_x pin_y
      expr {abs($pin_x - $load_x) + abs($pin_y - $load_y)}
    }]
    set reach [expr {max($reach, [tcl::mathfunc::min {*}$distances])}]
  }
  if {[dict get $base_slack $name] >= $tap_slack && $reach <= $tap_reach} {
    continue
  }
  lassign [mean_place [lmap iterm $moved {$iterm getInst}]] x y
  set nearest ""
  set nearest_distance ""
  foreach inst $kept {
    lassign [$inst getLocation] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  set tap eco_tap_buffer_$taps
  lappend new_cells [load_buffer $tap_master $tap $net $moved {*}[$nearest getLocation]]
  dict set new_names $tap 1
  incr taps
}
utl::info FLW 260 "ECO: $taps base nets under $tap_slack ns of slack or with far new loads pass them to a tap buffer."

# --------------------------------------------------------------------------
# Fanout
# --------------------------------------------------------------------------

# A net of the base that the patch loads past the limit passes the new
# loads to a buffer beside them. Where the net was full already, its load
# nearest to the buffer moves over too.
set buffer_master [$db findMaster sg13g2_buf_2]
set buffers 0
foreach net [nets_by_name $::eco_loaded] {
  set name [$net getName]
  if {![dict exists $fanout_before $name]} {
    continue
  }
  set before [dict get $fanout_before $name]
  if {[net_fanout $net] <= $::fanout_limit || $before > $::fanout_limit} {
    continue
  }
  set moved {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[dict exists $new_names [$inst getName]] || [string match spare_* [$inst getName]]} {
      lappend moved $iterm
    }
  }
  lassign [mean_place [lmap iterm $moved {$iterm getInst}]] x y
  if {$before + 1 > $::fanout_limit} {
    set nearest ""
    set nearest_distance ""
    foreach iterm [net_loads $net] {
      if {$iterm in $moved} {
        continue
      }
      lassign [[$iterm getInst] getLocation] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $iterm
        set nearest_distance $distance
      }
    }
    lappend moved $nearest
  }
  lappend new_cells [load_buffer $buffer_master eco_fanout_buffer_$buffers $net $moved $x $y]
  incr buffers
}
utl::info FLW 250 "ECO: $buffers buffers keep the loaded nets within a fanout of $::fanout_limit."

# --------------------------------------------------------------------------
# Dead logic
# --------------------------------------------------------------------------

# Gates whose output no longer reaches anything are removed, back through
# their inputs, and so are tie cells left without a load (those of the
# spares that the patch took).
set removed 0
set pending [nets_by_name $::eco_released]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[$net isSpecial] || [net_fanout $net] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_sdf* [$master getName]]
      || [string match sg13g2_*lgcp* [$master getName]] || [liberty_cell $inst] eq ""} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      lappend pending $input
    }
  }
  foreach iterm [$net getITerms] {
    if {[is_antenna [$iterm getInst]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  incr removed
}
utl::info FLW 251 "ECO: $removed cells without a load removed."

# --------------------------------------------------------------------------
# Fanout of the patch's nets
# --------------------------------------------------------------------------

# every net that a patch cell, a used spare gate or a new register drives
set patch_drivers [concat $new_cells \
  [lmap name $spares_taken {$block findInst $name}] \
  [lmap name [dict values $::eco_spare_of] {$block findInst $name}]]
set split_buffers {}
foreach inst $patch_drivers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isSpecial]} {
      lappend split_buffers {*}[split_fanout $net]
    }
  }
}
lappend new_cells {*}$split_buffers
utl::info FLW 261 "ECO: [llength $split_buffers] buffers split the patch's nets to a fanout of $::fanout_limit."

# --------------------------------------------------------------------------
# Slew, capacitance and fanout of the patch's nets
# --------------------------------------------------------------------------

# The repair may resize the new gates and the spare gates that the patch
# took, and buffer the nets whose pins the patch changed. Every other cell
# and net, the clock nets and the spare flops among them, is held by
# dont-touch during the repair, because it works on the whole block.
set repair_cells [dict create]
foreach name [concat [lmap inst $new_cells {$inst getName}] $spares_taken] {
  dict set repair_cells $name 1
}
set repair_nets [dict create]
foreach entry $::eco_changed_pins {
  lassign $entry name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[$iterm isClocked]} {
      set clocked 1
    }
  }
  if {!$clocked} {
    dict set repair_nets [$net getName] 1
  }
}

set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $repair_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $repair_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
utl::info FLW 255 "ECO: repair of [dict size $repair_nets] nets, [dict size $repair_cells] cells free to resize."

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set cells_before [llength [$block getInsts]]
repair_design_helper
utl::info FLW 256 "ECO: the repair added [expr {[llength [$block getInsts]] - $cells_before}] buffers."

# A patch cell whose output net spans more than 100 um takes the next
# drive strength of its function. The kit has a single size of the
# a221oi, a22oi, o21ai, xor2 and xnor2, so those rely on their place. A
# tap buffer keeps the smallest size, so that its base net sees a small
# load.
set size_span [expr {100 * $dbu}]
set sized 0
foreach name [dict keys $repair_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [string match eco_tap_buffer_* $name] || ![regexp {^(sg13g2_.*)_1$} [[$inst getMaster] getName] -> stem]} {
    continue
  }
  set stronger [$db findMaster ${stem}_2]
  if {$stronger eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      lassign [[$pin getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $size_span} {
      $inst swapMaster $stronger
      incr sized
    }
  }
}
utl::info FLW 265 "ECO: $sized patch cells take a stronger size for their wires."

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# No net that a new cell, a used spare or a new register drives may stay
# over the limit. The tie-rule cells, new under their RTL names, drive the
# base's tie nets as they were.
set over {}
set drivers [dict create]
foreach name [concat $spares_taken [dict values $::eco_spare_of]] {
  dict set drivers $name 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([dict exists $::eco_cells $name] && ![dict exists $drivers $name])
      || [dict exists $tie_rule_cells $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isSpecial]
        && [$net getSigType] ne "CLOCK" && [net_fanout $net] > $::fanout_limit} {
      lappend over "[$net getName] ([net_fanout $net])"
    }
  }
}
if {$over ne ""} {
  utl::error FLW 262 "ECO: [llength $over] patch nets over a fanout of $::fanout_limit: [lrange $over 0 9]"
}
utl::info FLW 263 "ECO: no patch net over a fanout of $::fanout_limit."

# --------------------------------------------------------------------------
# Placement and route of the changed nets
# --------------------------------------------------------------------------

global_connect
set changed [eco_route_end]

# --------------------------------------------------------------------------
# Register names
# --------------------------------------------------------------------------

# A used spare takes its register's name in the patched netlist, so that
# the equivalence proof, which pairs registers by name, finds it. The
# rename comes after the route's bookkeeping, which would otherwise see
# new pins on the spare's clock, reset and scan nets and route them again.
set flop_map {}
foreach entry $patch_flops {
  lassign $entry key register master gate pins
  set spare [dict get $::eco_spare_of $key]
  set name [string map {[ \\[ ] \\]} $register]
  set inst [$block findInst $spare]
  if {[$block findInst $name] ne "NULL" || ![$inst rename $name]} {
    utl::error FLW 257 "The spare flop $spare cannot take the name $register."
  }
  lappend flop_map "$key $spare $name"
}
utl::info FLW 258 "ECO: [llength $flop_map] spare flops renamed after their registers."
set handle [open $::env(ECO_FLOPS) w]
puts $handle [join $flop_map \n]
close $handle

orfs_write_db $::env(RESULTS_DIR)/7_0_patched.odb
orfs_write_sdc $::env(RESULTS_DIR)/7_0_patched.sdc
