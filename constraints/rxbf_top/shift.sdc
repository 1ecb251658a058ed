# ==============================================================================
# shift.sdc : Top-level scan shift constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks clk and pclk
# ------------------------------------------------------------------------------
create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 1.2  [get_clocks {clk pclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode control
# ------------------------------------------------------------------------------
# Shift mode: the test bypasses are on. scan_en is left free, so that its
# paths to the scan flops and clock gates are timed against its budget, and
# every register is timed both shifting and capturing.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# ------------------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------------------
set core_in  [get_ports {adc_data[*] adc_valid tx_in[*] law_data[*] law_beam law_first law_last law_valid}]
set core_out [get_ports {tx_out[*] pix_data[*] pix_beam pix_valid law_ready}]
set apb_in   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$core -max 20.0 $core_in
set_input_delay  {*}$core -min 0.0  $core_in
set_output_delay {*}$core -max 20.0 $core_out
set_output_delay {*}$core -min 0.0  $core_out
set_input_delay  {*}$apb  -max 20.0 $apb_in
set_input_delay  {*}$apb  -min 0.0  $apb_in
set_output_delay {*}$apb  -max 20.0 $apb_out
set_output_delay {*}$apb  -min 0.0  $apb_out

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# With test_mode high the reset pins drive the registers directly, still
# asynchronously, so only a bound on their wires is kept, with no hold. The
# bounds are those of functional mode at the 160 MHz grade.
set resets [get_ports {rst_n presetn}]
set_max_delay 6.25 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ------------------------------------------------------------------------------
# Crossing between clk and pclk
# ------------------------------------------------------------------------------
# The APB handshake crosses through two-stage synchronizers with held data,
# as in functional mode, so each path between the clocks keeps its bound and
# has no hold check.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
