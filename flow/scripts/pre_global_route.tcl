# ==========================================================================
# pre_global_route.tcl
# Clock nets on default rules before global routing
# ==========================================================================

# With the overflow over the macro rows, the global router spent its 30
# congestion iterations again for each clock net whose wider rule it gave
# up, one net at a time. The clock nets take the default rule from the
# start instead.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 170 "Cleared the non-default rule of $cleared nets."

# --------------------------------------------------------------------------
# Channels
# --------------------------------------------------------------------------

# Channels carry no logic, only the buffers of repair and the clock tree, so
# their Metal2 tracks are free for the nets that cross the macro rows. With
# the default adjustment, run 9's placement overflowed channel 4 by 1,295
# on Metal4 with port 0's far bank beat.
source $::env(FLOW_SCRIPTS)/regions.tcl
foreach channel [list $channel1 $channel2 $channel3 $channel4] {
  set_global_routing_region_adjustment $channel -layer Metal2 -adjustment 0.15
}
