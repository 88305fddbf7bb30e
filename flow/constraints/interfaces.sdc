# ==========================================================================
# interfaces.sdc
# Clock margins, crossings and port budgets
# ==========================================================================

set core_period [get_property [get_clocks core_clk] period]
set host_period [get_property [get_clocks host_clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# --------------------------------------------------------------------------
# Margins
# --------------------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

# Every crossing passes a two-stage synchronizer or is qualified by one, so
# its path only needs a bound: one period of the fastest clock.
set crossing_bound $core_period

# core to host and ring: hand-over toggles, Gray counts, peer resets
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {host_clk ring_clk}] $crossing_bound
# core to host and ring: asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {host_clk ring_clk}]

# host to core: release toggles and the peer reset
set_max_delay -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks {core_clk ring_clk}] $crossing_bound
# host to core: asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks {core_clk ring_clk}]

# ring to core: configuration request and held words, peer reset
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks {core_clk host_clk}] $crossing_bound
# ring to core: asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks {core_clk host_clk}]

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

set reset_ports [get_ports {core_rst_n host_rst_n ring_rst_n}]

# Reset ports are asynchronous and reach every register through the test
# bypass, where scan clocks them at 50 ns. That period bounds them in every
# mode; in functional mode they only reach the synchronizers.
set reset_bound 50.0

# reset ports: bounded by the scan shift period
set_max_delay -ignore_clock_latency -from $reset_ports $reset_bound
# reset ports are asynchronous: no removal relation to any clock
set_false_path -hold -from $reset_ports

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set sample_ports [get_ports {p0_sample_* p1_sample_*}]
set host_inputs  [get_ports {host_rd_en host_rd_addr* host_rd_release*}]
set host_outputs [get_ports {host_rd_data* host_rd_valid host_rd_ready* host_rd_slot*}]
set ring_inputs  [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set status_ports [get_ports {status_*}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.010 $sample_ports
set_load 0.020 [get_ports {host_rd_* ring_in_* ring_out_* status_*}]
set_load 0.020 [get_ports {core_clk core_rst_n host_clk host_rst_n ring_clk ring_rst_n}]
set_load 0.020 [get_ports {test_mode scan_en scan_in* scan_out*}]

# Each interface keeps its own budget, or 20% of its clock's period where
# that is longer, as it is in scan shift at 50 ns.
set core_outside [at_mean_arrival core_clk]
set host_outside [at_mean_arrival host_clk]
set ring_outside [at_mean_arrival ring_clk]

# --------------------------------------------------------------------------
# Port 0 and port 1 samples
# --------------------------------------------------------------------------

set sample_budget [expr {max(3.4, 0.2 * $core_period)}]
set_input_delay {*}$core_outside -max $sample_budget $sample_ports
set_input_delay {*}$core_outside -min 0.0 $sample_ports

# --------------------------------------------------------------------------
# Status
# --------------------------------------------------------------------------

set status_budget [expr {max(4.2, 0.2 * $core_period)}]
set_output_delay {*}$core_outside -max $status_budget $status_ports
set_output_delay {*}$core_outside -min 0.0 $status_ports

# --------------------------------------------------------------------------
# Host read
# --------------------------------------------------------------------------

set host_budget [expr {max(5.0, 0.2 * $host_period)}]
set_input_delay  {*}$host_outside -max $host_budget $host_inputs
set_input_delay  {*}$host_outside -min 0.0 $host_inputs
set_output_delay {*}$host_outside -max $host_budget $host_outputs
set_output_delay {*}$host_outside -min 0.0 $host_outputs

# --------------------------------------------------------------------------
# Register ring
# --------------------------------------------------------------------------

set ring_budget [expr {max(18.0, 0.2 * $ring_period)}]
set_input_delay  {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# --------------------------------------------------------------------------
# Test and scan
# --------------------------------------------------------------------------

# test_mode and scan_en reach registers of all three clocks
set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -max [expr {0.2 * $core_period}] $test_controls
set_input_delay {*}$core_outside -min 0.0 $test_controls
set_input_delay {*}$host_outside -max [expr {0.2 * $host_period}] -add_delay $test_controls
set_input_delay {*}$host_outside -min 0.0 -add_delay $test_controls
set_input_delay {*}$ring_outside -max [expr {0.2 * $ring_period}] -add_delay $test_controls
set_input_delay {*}$ring_outside -min 0.0 -add_delay $test_controls

# chains 0 to 7 are core registers, chain 8 host and chain 9 ring
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core_outside -max [expr {0.2 * $core_period}] $core_scan_in
set_input_delay  {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.2 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

set_input_delay  {*}$host_outside -max [expr {0.2 * $host_period}] [get_ports {scan_in[8]}]
set_input_delay  {*}$host_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$host_outside -max [expr {0.2 * $host_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$host_outside -min 0.0 [get_ports {scan_out[8]}]

set_input_delay  {*}$ring_outside -max [expr {0.2 * $ring_period}] [get_ports {scan_in[9]}]
set_input_delay  {*}$ring_outside -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$ring_outside -max [expr {0.2 * $ring_period}] [get_ports {scan_out[9]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[9]}]
