# ==========================================================================
# unit_cells.tcl
# Cell count of each unit from a hierarchical pass
# ==========================================================================

# The flat netlist keeps no module boundaries, so this pass maps the same
# elaborated design with the units kept whole and counts their cells. The
# counts differ from the flat netlist by what flattening optimises across
# the boundaries.

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set units {
  front_end correlator trace_store decoder reencoder
  sequencer host_bridge ring_node config_copy
}

foreach unit $units {
  setattr -mod -set keep_hierarchy 1 "$unit\$*"
}

# --------------------------------------------------------------------------
# Mapping as in the flat synthesis
# --------------------------------------------------------------------------

synth -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -run fine:
opt -purge
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
opt_clean -purge

# --------------------------------------------------------------------------
# Counts
# --------------------------------------------------------------------------

proc count {selection} {
  set listed [string trim [tee -q -s result.string select -list $selection]]
  return [expr {$listed eq "" ? 0 : [llength [split $listed "\n"]]}]
}

set report [open $::env(REPORTS_DIR)/synth_units.txt w]
puts $report [format "%-14s %-28s %8s %8s %8s" unit instance cells buffers flops]

set total 0
foreach unit $units {
  foreach module [lsort [split [string trim [tee -q -s result.string select -list-mod "$unit\$*"]] "\n"]] {
    set instance [lindex [split $module \$] 1]
    set all      [count "$module/t:sg13g2_*"]
    set buffers  [count "$module/t:sg13g2_buf_*"]
    set flops    [count "$module/t:sg13g2_dfr*"]
    set cells    [expr {$all - $buffers}]
    incr total $cells
    puts $report [format "%-14s %-28s %8d %8d %8d" $unit $instance $cells $buffers $flops]
  }
}

set top_all     [count "$::env(DESIGN_NAME)/t:sg13g2_*"]
set top_buffers [count "$::env(DESIGN_NAME)/t:sg13g2_buf_*"]
set top_flops   [count "$::env(DESIGN_NAME)/t:sg13g2_dfr*"]
set top_cells   [expr {$top_all - $top_buffers}]
incr total $top_cells
puts $report [format "%-14s %-28s %8d %8d %8d" top "(wrappers, status, resets)" $top_cells $top_buffers $top_flops]
puts $report [format "%-14s %-28s %8d" total "without buffers" $total]
close $report
