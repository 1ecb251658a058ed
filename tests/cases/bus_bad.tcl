# ==============================================================================
# bus_bad.tcl : Routed database with one transmit net unrouted
# ==============================================================================

# Applied in memory to a good routed database: the wire of the net on the
# first transmit bit at the west edge is removed.
set block [ord::get_db_block]
set port [expr {[$block getName] eq "rxbf_part" ? {tx_w[0]} : {tx_in[0]}}]
set net [[$block findBTerm $port] getNet]
odb::dbWire_destroy [$net getWire]
