# ==============================================================================
# shift.sdc : Partition scan shift constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------
set core_setup 1.2

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup $core_setup [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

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

# ------------------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------------------
# Inputs and outputs take 45% of the shift period each, which leaves the
# unregistered sample feedthrough a tenth of it.
set share [expr {0.45 * 40.0}]
set inputs [get_ports {smp_w_data[*] smp_w_valid tx_w[*] sum_w[*] cnt_w[*]
                       rst_n pos[*] foc_bits[*] coarse[*] apod[*]}]
set outputs [get_ports {smp_e_data[*] smp_e_valid tx_e[*] sum_e[*] cnt_e[*] delay_sat[*]}]
set_input_delay  {*}$core -max $share $inputs
set_input_delay  {*}$core -min 0.0    $inputs
set_output_delay {*}$core -max $share $outputs
set_output_delay {*}$core -min 0.0    $outputs
