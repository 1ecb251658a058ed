# ==============================================================================
# func.sdc : Top-level functional-mode constraints
# ==============================================================================

# The physical flow reads this file with RXBF_MODE=flow, which leaves the scan
# controls free so that shift paths get hold repair too. The top's timing
# views are written with RXBF_MODE=views, with scan_en free, so that they
# carry its setup and hold checks.
set mode func
if {[info exists ::env(RXBF_MODE)]} {
    set mode $::env(RXBF_MODE)
}
if {$mode ni {func flow views}} {
    error "func.sdc: RXBF_MODE is $mode, expected func, flow or views"
}

# ------------------------------------------------------------------------------
# Clocks clk and pclk
# ------------------------------------------------------------------------------
# The 160 MHz grade's 6.25 ns is the default. RXBF_PERIOD=7.14 times the same
# layout as the 140 MHz grade, whose budgets are the same shares of its period.
set grade_period 6.25
if {[info exists ::env(RXBF_PERIOD)] && $::env(RXBF_PERIOD) ne ""} {
    set grade_period $::env(RXBF_PERIOD)
}
if {$grade_period ni {6.25 7.14}} {
    error "func.sdc: RXBF_PERIOD is $grade_period, expected 6.25 or 7.14"
}

create_clock -name clk  -period $grade_period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.215 [get_clocks clk]
set_clock_uncertainty -setup 0.6   [get_clocks pclk]
set_clock_uncertainty -hold  0.05  [get_clocks {clk pclk}]

set core_period [get_property [get_clocks clk] period]
set apb_period  [get_property [get_clocks pclk] period]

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
if {$mode eq "func"} {
    # Functional mode: scan shift and the test bypasses are off.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "views"} {
    set_case_analysis 0 [get_ports test_mode]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# ------------------------------------------------------------------------------
# West: ADC sample bus and transmit bus in
# ------------------------------------------------------------------------------
set adc [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $adc
set_input_delay {*}$core -min 0.0 $adc

set_input_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports {tx_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {tx_in[*]}]

# ------------------------------------------------------------------------------
# East: transmit bus out and pixel stream
# ------------------------------------------------------------------------------
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports {tx_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {tx_out[*]}]

set pixel [get_ports {pix_data[*] pix_beam pix_valid}]
set_output_delay {*}$core -max [expr {0.45 * $core_period}] $pixel
set_output_delay {*}$core -min 0.0 $pixel

# ------------------------------------------------------------------------------
# South: law stream
# ------------------------------------------------------------------------------
set law_in [get_ports {law_data[*] law_beam law_first law_last law_valid}]
set_input_delay  {*}$core -max [expr {0.50 * $core_period}] $law_in
set_input_delay  {*}$core -min 0.0 $law_in
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports law_ready]
set_output_delay {*}$core -min 0.0 [get_ports law_ready]

# ------------------------------------------------------------------------------
# South: APB on pclk
# ------------------------------------------------------------------------------
set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max [expr {0.50 * $apb_period}] $apb_in
set_input_delay  {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max [expr {0.50 * $apb_period}] $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# rst_n and presetn assert asynchronously and are synchronized on each clock,
# so only a bound on their wire to the synchronizers is kept, with no hold.
set resets [get_ports {rst_n presetn}]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ------------------------------------------------------------------------------
# Crossing between clk and pclk
# ------------------------------------------------------------------------------
# The APB handshake passes request and acknowledge through two-stage
# synchronizers, and the held address, data and read data are stable while
# they are sampled, so each path between the clocks is bounded by one core
# period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
