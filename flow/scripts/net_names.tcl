# ==========================================================================
# net_names.tcl
# Renames nets that share an instance's name
# ==========================================================================

# Run with NAMES_DB in the environment; the database is written back. The
# clock scripts give a trunk repeater, a region root and a group pad the
# same name as the net that they drive. A Verilog module cannot hold both,
# and a SPEF reader takes such a net's nodes for the instance's pins, so
# each such net gets the suffix _net. A database without them is left as
# it is.

read_db $::env(NAMES_DB)
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new ${name}_net
  if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    utl::error FLW 241 "Net $name cannot take the name $new, which is taken."
  }
  $net rename $new
  incr renamed
}
utl::info FLW 240 "Renamed $renamed nets that shared an instance's name."

if {$renamed} {
  write_db $::env(NAMES_DB)
}
