# ==============================================================================
# scan.sdc : Top-level scan port budgets
# ==============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

set core_scan [expr {0.5 * [get_property [get_clocks clk] period]}]
set apb_scan  [expr {0.5 * [get_property [get_clocks pclk] period]}]

# Chains 0 to 15 shift on clk, chain 16 on pclk.
set core_in  {scan_en}
set core_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_in  "scan_in\[$chain\]"
    lappend core_out "scan_out\[$chain\]"
}
set core_in  [get_ports $core_in]
set core_out [get_ports $core_out]

set_input_delay  {*}$core -max $core_scan $core_in
set_input_delay  {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max $core_scan $core_out
set_output_delay {*}$core -min 0.0 $core_out

# test_mode is set before a test and then held, so it has no external delay.
set_input_delay  {*}$core -max 0.0 [get_ports test_mode]
set_input_delay  {*}$core -min 0.0 [get_ports test_mode]

set_input_delay  {*}$apb -max $apb_scan [get_ports {scan_in[16]}]
set_input_delay  {*}$apb -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -max $apb_scan [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[16]}]

# scan_en also reaches the registers of chain 16 on pclk. Timed from its clk
# delay, those paths would fall under the bound between the clocks, which is
# meant for the synchronized crossings and would hold the 20 ns outside to
# 6.25 ns, so in mode shift they are bounded by the shift period instead, as
# the flow bounds them below. The flops are swapped for scan flops at the
# floorplan, and before that the bound would match no path.
set scan_mode  [expr {[info exists ::env(RXBF_MODE)] ? $::env(RXBF_MODE) : "func"}]
set scan_flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]
if {$scan_mode eq "shift" && [llength $scan_flops] > 0} {
    set_max_delay [get_property [get_clocks pclk] period] -ignore_clock_latency \
        -from [get_ports scan_en] -to [get_clocks pclk]
}

# The flow times the scan controls at the core period. scan_en settles within
# a shift period (40 ns, five core periods), so its paths take five cycles
# there, with the hold check of one cycle. Sign-off holds it by case analysis
# in func and times it in shift, at half the 40 ns period.
if {$scan_mode eq "flow"} {
    set_multicycle_path 5 -setup -from [get_ports scan_en]
    set_multicycle_path 4 -hold  -from [get_ports scan_en]

    # Into the pclk chain the bound between the clocks would take over, so
    # the same five core periods are given there as a bound of their own.
    set_max_delay [expr {5.0 * [get_property [get_clocks clk] period]}] -ignore_clock_latency \
        -from [get_ports scan_en] -to [get_clocks pclk]
}
