# ==============================================================================
# scan_enable_low.tcl : Scan enable of one chain flop tied low
# ==============================================================================

# Sourced by scan_shift.tcl after the trace. The tenth flop of chain 2 takes
# its scan enable from a tie-low cell, so it loads its functional input while
# the chain shifts. The trace stays as it was and only the simulation sees it.
set victim [$block findInst [lindex [dict get $order 2] 9]]
set tie    [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_enable_low_tie]
set low    [odb::dbNet_create $block scan_enable_low_net]
[$tie findITerm L_LO] connect $low
set enable [$victim findITerm SCE]
$enable disconnect
$enable connect $low
puts "scan_enable_low: [$victim getName] of chain 2 has its scan enable tied low"
