# ==========================================================================
# handoff_constraints.tcl
# Constraints of one mode for hand-off
# ==========================================================================

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The port budgets count from the built tree's mean arrival, which the
# constraints measure on this layout as they are read. The written copy
# holds the outcome and needs no helper.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_CONSTRAINTS)
utl::info FLW 197 "Wrote $::env(HANDOFF_CONSTRAINTS) from $::env(HANDOFF_MODE_SDC)."
