# ==========================================================================
# clock_tops.tcl
# The clock group of a register, as the clock report counts groups
# ==========================================================================

# Sourced by the clock report and by the clock step on the extraction
# (clock_extracted.tcl), so that both count the same groups.

# A register's group is the top above its clock net: the clock gate,
# region root or register tree root that the buffers of its leaf lead up
# to. A group behind a gate is gated, the others are the clock's free
# registers.
proc clock_group_top {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list port free]
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match "*lgcp*" [[$inst getMaster] getName]]} {
      return [list $name gated]
    }
    if {[string match clock_region_* $name] || [string match clkbuf_regs_* $name]} {
      return [list $name free]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return [list unknown free]
}
