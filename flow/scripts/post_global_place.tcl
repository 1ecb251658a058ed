# ==============================================================================
# post_global_place.tcl : Scan stitching and port cells after placement
# ==============================================================================

# Both run after buffer_ports, which would otherwise put its own input
# buffer ahead of the feedthrough buffers and the diodes.
source $::env(RXBF_ROOT)/flow/scripts/scan_stitch.tcl
source $::env(RXBF_ROOT)/flow/scripts/port_buffers.tcl
if {[[ord::get_db_block] findInst u_part3] ne "NULL"} {
    source $::env(RXBF_ROOT)/flow/scripts/sum_outputs.tcl
}

# Spare cell groups, after the stitch so that no spare flop joins a chain
source $::env(RXBF_ROOT)/flow/scripts/spares.tcl
::spare_insert
