# ==========================================================================
# legalize.tcl
# Legal placement of a globally placed database
# ==========================================================================

read_db $::env(LEGALIZE_IN)
detailed_placement
check_placement -verbose
write_db $::env(LEGALIZE_OUT)
