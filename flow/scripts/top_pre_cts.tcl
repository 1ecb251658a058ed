# ==============================================================================
# top_pre_cts.tcl : Clock wire estimate and SRAM pins before the top's tree
# ==============================================================================

# The platform estimates clock wires at 2.5 ohm/um. The top's clock nets run
# for millimetres, and with that estimate the arrivals after placement came
# out about 1.1 ns later than after routing, so the tree was balanced against
# the wrong figures. Clock nets are routed on Metal4 and above
# (block_diodes.tcl), and estimated here as Metal4.
set_wire_rc -clock -layer Metal4

source $::env(RXBF_ROOT)/flow/scripts/pre_cts.tcl
