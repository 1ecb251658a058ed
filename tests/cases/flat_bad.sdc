# ==============================================================================
# flat_bad.sdc : Damaged partition constraints for flat timing
# ==============================================================================

# The clock buffer in front of the first register is cut, so the registers on
# its net lose their clock and their endpoints are unconstrained. The setup
# uncertainty then takes most of the period.
set first_register [lindex [all_registers -edge_triggered] 0]
set clock_net      [get_nets -of_objects [get_pins -of_objects $first_register -filter "is_clock"]]
foreach pin [get_pins -of_objects $clock_net -filter "direction == output"] {
    set_disable_timing [get_cells -of_objects $pin]
}
set_clock_uncertainty -setup 3.0 [get_clocks clk]
