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
