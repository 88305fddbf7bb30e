# ==========================================================================
# path_causes.tcl
# Worst setup paths with clock, wire and cell shares
# ==========================================================================

# Run through the ORFS run target with CAUSES_DB (without .odb), CAUSES_OUT
# and, on a routed database, CAUSES_SPEF. Without a SPEF the paths use the
# placement estimates. path_causes.py sorts each path by cause.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CAUSES_DB).odb $::env(CAUSES_DB).sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(CAUSES_SPEF)] && $::env(CAUSES_SPEF) ne ""} {
  read_spef $::env(CAUSES_SPEF)
} else {
  estimate_parasitics -placement
}

report_checks -path_delay max -path_group core_clk -group_path_count 20 -endpoint_path_count 1 \
  -fields {input_pins fanout cap slew} -digits 3 -corner slow \
  > $::env(CAUSES_OUT)
