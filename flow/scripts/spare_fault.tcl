# ==========================================================================
# spare_fault.tcl
# Database copy with one spare flop's clock disconnected
# ==========================================================================

read_db $::env(SPARE_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"
      && [[$inst findITerm CLK] getNet] ne "NULL"} {
    set victim $inst
    break
  }
}
if {![info exists victim]} {
  utl::error FLW 195 "No spare cell with a clock in $::env(SPARE_DB)."
}

[$victim findITerm CLK] disconnect
write_db $::env(SPARE_FAULT_DB)
utl::info FLW 196 "Disconnected the clock of [$victim getName] in $::env(SPARE_FAULT_DB)."
