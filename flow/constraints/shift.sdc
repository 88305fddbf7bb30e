# ==========================================================================
# shift.sdc
# Scan shift mode constraints
# ==========================================================================

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name host_clk -period 50.0 [get_ports host_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# --------------------------------------------------------------------------
# Test controls
# --------------------------------------------------------------------------

# scan test: reset ports act directly on every register
set_case_analysis 1 [get_ports test_mode]

source flow/constraints/interfaces.sdc
