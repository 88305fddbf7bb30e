# ==========================================================================
# port_buffers.tcl
# A buffer beside each data port that meets logic
# ==========================================================================

# A scan port whose hold buffer the tree no longer needs meets a flop
# directly (run 18: scan_in 0 to 3 and 9), and sign-off wants a buffer or
# pad between every port and its logic. Clock ports are left to the tree.
# Sourced by the tree stage ahead of its repair and by the closure stage.

set port_buffers 0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    if {![string match "sg13g2_buf_*" [$master getName]] && ![string match "sg13g2_dlygate*" [$master getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name port_buffer_[incr port_buffers]
}
utl::info FLW 242 "Port buffers: $port_buffers ports met logic without a buffer."
