# ==========================================================================
# tapcell.tcl
# Rows cut around the macros
# ==========================================================================

# The kit needs no tap cells. A small halo keeps cells off the macro pins,
# and the slivers left between a macro and the core edge are dropped, since
# no supply strap reaches them.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 20.0
