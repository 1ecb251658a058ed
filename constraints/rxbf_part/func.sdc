# ==============================================================================
# func.sdc : Partition functional-mode constraints
# ==============================================================================

# The physical flow reads this file with RXBF_MODE=flow, which leaves the scan
# controls free so that shift paths get hold repair too. The partition's
# timing views are written with RXBF_MODE=views, without drivers, which the
# views would otherwise count into every arc, and with scan_en free, so that
# they carry its setup and hold checks.
set mode func
if {[info exists ::env(RXBF_MODE)]} {
    set mode $::env(RXBF_MODE)
}
if {$mode ni {func flow views}} {
    error "func.sdc: RXBF_MODE is $mode, expected func, flow or views"
}

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------
# The 160 MHz grade's 6.25 ns is the default, and RXBF_PERIOD=7.14 times the
# same layout as the 140 MHz grade. Every budget below is a share of the
# period, so one layout serves both grades.
set core_period 6.25
if {[info exists ::env(RXBF_PERIOD)] && $::env(RXBF_PERIOD) ne ""} {
    set core_period $::env(RXBF_PERIOD)
}
if {$core_period ni {6.25 7.14}} {
    error "func.sdc: RXBF_PERIOD is $core_period, expected 6.25 or 7.14"
}
set core_setup 0.215

create_clock -name clk -period $core_period [get_ports clk]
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
if {$mode eq "func"} {
    # Functional mode: scan shift and the test bypasses are off.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "views"} {
    set_case_analysis 0 [get_ports test_mode]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
if {$mode ne "views"} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set core_budget [expr {$core_period - $core_setup}]

proc bus_bits {name low high} {
    set bits {}
    for {set i $low} {$i <= $high} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return [get_ports $bits]
}

# ------------------------------------------------------------------------------
# West and east: sample bus
# ------------------------------------------------------------------------------
set sample_to_register [expr {0.364 * $core_period}]
set sample_crossing    [expr {0.119 * $core_period}]

# Group k of 48 bits has k instances to cross before its own sample register,
# so it arrives k crossings earlier than group 0 in the worst position. Each
# group's valid takes the budgets of its samples.
for {set group 0} {$group < 4} {incr group} {
    set bits  [bus_bits smp_w_data [expr {48 * $group}] [expr {48 * $group + 47}]]
    lappend bits [get_ports "smp_w_valid\[$group\]"]
    set delay [expr {$core_budget - $sample_to_register - $group * $sample_crossing}]
    set_input_delay {*}$core -max $delay $bits
    set_input_delay {*}$core -min 0.0    $bits
}
for {set group 0} {$group < 3} {incr group} {
    set bits  [bus_bits smp_e_data [expr {48 * $group}] [expr {48 * $group + 47}]]
    lappend bits [get_ports "smp_e_valid\[$group\]"]
    set delay [expr {$sample_to_register + $group * $sample_crossing}]
    set_output_delay {*}$core -max $delay $bits
    set_output_delay {*}$core -min 0.0    $bits
}

# ------------------------------------------------------------------------------
# West and east: transmit bus and partial-sum chain
# ------------------------------------------------------------------------------
# A channel is 40 um of wire, a few picoseconds, so the channel keeps 1.5%
# and the rest goes to the partition side (review finding DR-72: the sum_w
# to sum_e path took 4.615 ns inside against 4.438 ns at 4.55%).
set channel_wire [expr {0.015 * $core_period}]
set tx_pin_side  [expr {0.462 * $core_period}]
set sum_out_side [expr {0.210 * $core_period}]

set tx_in  [bus_bits tx_w 0 127]
set tx_out [bus_bits tx_e 0 127]
set_input_delay  {*}$core -max [expr {$tx_pin_side + $channel_wire}] $tx_in
set_input_delay  {*}$core -min 0.0                                   $tx_in
set_output_delay {*}$core -max [expr {$core_budget - $tx_pin_side}]  $tx_out
set_output_delay {*}$core -min 0.0                                   $tx_out

set sum_in  [get_ports {sum_w[*] cnt_w[*]}]
set sum_out [get_ports {sum_e[*] cnt_e[*]}]
set_input_delay  {*}$core -max [expr {$sum_out_side + $channel_wire}] $sum_in
set_input_delay  {*}$core -min 0.0                                    $sum_in
set_output_delay {*}$core -max [expr {$core_budget - $sum_out_side}]  $sum_out
set_output_delay {*}$core -min 0.0                                    $sum_out

# ------------------------------------------------------------------------------
# South: configuration, focusing bits, reset and status
# ------------------------------------------------------------------------------
set strip_config [expr {0.350 * $core_period}]
set strip_step   [expr {0.210 * $core_period}]
set strip_status [expr {0.350 * $core_period}]

set config_in [get_ports {coarse[*] apod[*] rst_n}]
set_input_delay  {*}$core -max $strip_config $config_in
set_input_delay  {*}$core -min 0.0           $config_in

# pos is tied at the top, so it comes from a tie cell beside the pin.
set_input_delay  {*}$core -max 0.25 [get_ports {pos[*]}]
set_input_delay  {*}$core -min 0.0 [get_ports {pos[*]}]
set_input_delay  {*}$core -max $strip_step   [get_ports {foc_bits[*]}]
set_input_delay  {*}$core -min 0.0           [get_ports {foc_bits[*]}]
set_output_delay {*}$core -max [expr {$core_budget - $strip_status}] [get_ports {delay_sat[*]}]
set_output_delay {*}$core -min 0.0                                   [get_ports {delay_sat[*]}]
