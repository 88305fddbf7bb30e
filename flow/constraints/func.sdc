# ==========================================================================
# func.sdc
# Functional mode constraints
# ==========================================================================

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name core_clk -period 8.51 [get_ports core_clk]
create_clock -name host_clk -period 10.0 [get_ports host_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# --------------------------------------------------------------------------
# Test controls
# --------------------------------------------------------------------------

# functional mode: reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan muxes pass functional data
set_case_analysis 0 [get_ports scan_en]

source flow/constraints/interfaces.sdc
