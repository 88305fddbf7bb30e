# ==========================================================================
# eco_finish.tcl
# Routing of the repaired nets, antenna rounds and filler
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_route.tcl
load_design $::env(ECO_FINISH_DB).odb $::env(ECO_FINISH_DB).sdc
set_propagated_clock [all_clocks]

eco_route_wires $::env(REPORTS_DIR)/6_0_eco_drc.rpt $::env(REPORTS_DIR)/6_0_eco_antennas.log

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
