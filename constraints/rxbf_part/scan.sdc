# ==============================================================================
# scan.sdc : Partition scan port budgets
# ==============================================================================

source /opt/signoff/sdc.tcl
set core        [at_mean_arrival clk]
set scan_budget [expr {0.5 * [get_property [get_clocks clk] period]}]

set_input_delay  {*}$core -max $scan_budget [get_ports scan_en]
set_input_delay  {*}$core -min 0.0 [get_ports scan_en]

# The top's scan_in ports carry half the period outside, and their wire from
# the south edge to a partition took up to 1.35 ns more (run T19), while the
# partition's path to its first scan flop took at most 1.70 ns. In both modes
# the partition keeps 1.85 ns for that path and the top the rest, less the
# mode's setup uncertainty (core_setup of its SDC).
set scan_in_side   1.85
set scan_in_budget [expr {[get_property [get_clocks clk] period] - $core_setup - $scan_in_side}]
set_input_delay  {*}$core -max $scan_in_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$core -min 0.0 [get_ports {scan_in[*]}]

# test_mode is set before a test and then held, so it has no external delay.
set_input_delay  {*}$core -max 0.0 [get_ports test_mode]
set_input_delay  {*}$core -min 0.0 [get_ports test_mode]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# The flow times the scan controls at the core period. scan_en settles within
# a shift period (40 ns, five core periods), so its paths take five cycles
# there, with the hold check of one cycle. Sign-off holds it by case analysis
# in func and times it in shift, at half the 40 ns period.
if {[info exists ::env(RXBF_MODE)] && $::env(RXBF_MODE) eq "flow"} {
    set_multicycle_path 5 -setup -from [get_ports scan_en]
    set_multicycle_path 4 -hold  -from [get_ports scan_en]
}
