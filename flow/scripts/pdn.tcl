# ==========================================================================
# pdn.tcl
# Power grid: Metal1 rails, Metal5 and TopMetal1 straps
# ==========================================================================

# TopMetal2 belongs to the chip, so the grid ends on TopMetal1, whose
# vertical straps are the block's supply pins.

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Standard cell grid
# --------------------------------------------------------------------------

# The rails run horizontally like the Metal5 straps, so they join the
# vertical TopMetal1 straps directly through a via stack.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0  -pitch 100.0 -offset 20.0

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# --------------------------------------------------------------------------
# SRAM grid
# --------------------------------------------------------------------------

# The macros' supply pins are upright Metal4 stripes. Horizontal Metal5
# straps cross them over the macro's whole height and join the TopMetal1
# straps above.
define_pdn_grid -name sram -macro -grid_over_boundary \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 10.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
