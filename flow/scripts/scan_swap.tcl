# ==========================================================================
# scan_swap.tcl
# Replace every flip-flop by its scan twin
# ==========================================================================

# The scan twins keep the reset and output pins of the plain flops. SCE goes
# to scan_en now; SCD stays open until the chains are stitched after global
# placement. This runs before the power grid, since the kit's scan cells
# cannot be swapped in OpenROAD's own way once the grid exists.

set block [ord::get_db_block]
set twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable_net
}

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain]} {
    continue
  }

  set name        [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $twins $plain]] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
  incr swapped
}

utl::info FLW 102 "Swapped $swapped flip-flops for scan flip-flops."
