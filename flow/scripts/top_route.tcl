# ==============================================================================
# top_route.tcl : Top steps before global routing
# ==============================================================================

# Antenna diodes at the gates that a partition drives and the routing layers,
# then the partition outputs held to their budget for the repair after
# global routing
source $::env(RXBF_ROOT)/flow/scripts/block_diodes.tcl
source $::env(RXBF_ROOT)/flow/scripts/hold_budget.tcl
