# ==========================================================================
# flow.sdc
# Implementation constraints covering both modes
# ==========================================================================

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

# Functional periods, with test_mode and scan_en left free, so that the
# flow repairs the functional paths and the shift paths together.
create_clock -name core_clk -period 8.51 [get_ports core_clk]
create_clock -name host_clk -period 10.0 [get_ports host_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

source flow/constraints/interfaces.sdc

# --------------------------------------------------------------------------
# Test controls
# --------------------------------------------------------------------------

# scan_en and test_mode change only while the clocks run at the 50 ns scan
# period, 20% of which is their input budget. Timed at the functional
# periods instead, their trees to every register would draw repair away
# from the functional paths.
set_max_delay -ignore_clock_latency -from [get_ports {scan_en test_mode}] 40.0
# test_mode is held by case analysis in both sign-off modes, so its removal
# checks at the reset bypass never occur; hold repair would only delay it
set_false_path -hold -from [get_ports test_mode]
