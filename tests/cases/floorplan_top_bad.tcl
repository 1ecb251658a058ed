# ==============================================================================
# floorplan_top_bad.tcl : Damaged top-level scan chains for check_floorplan
# ==============================================================================

# Applied to a good placed top in memory only: chain 6 cut at the pin where
# it leaves u_part1 (scan_out[2]), and chains 12 and 13 crossed, so that
# each enters u_part3 at the other's scan_in pin.
set block [ord::get_db_block]
set part1 [$block findInst u_part1]
[$part1 findITerm {scan_out[2]}] disconnect

set part3 [$block findInst u_part3]
set in0 [$part3 findITerm {scan_in[0]}]
set in1 [$part3 findITerm {scan_in[1]}]
set net0 [$in0 getNet]
set net1 [$in1 getNet]
$in0 disconnect
$in1 disconnect
$in0 connect $net1
$in1 connect $net0
