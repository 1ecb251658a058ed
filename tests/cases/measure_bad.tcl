# ==============================================================================
# measure_bad.tcl : Damaged floorplan and clock tree for measure
# ==============================================================================

# Applied in memory to a good database. In the partition the SRAMs are
# removed and one register is clocked straight from the clock port. In the
# top u_part1 is moved 20 um east, which widens the channel west of it.
set block [ord::get_db_block]
if {[$block getName] eq "rxbf_part"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            odb::dbInst_destroy $inst
        }
    }
    set clock_net [[$block findBTerm clk] getNet]
    set register [lindex [all_registers -edge_triggered] 0]
    set clock_pin [sta::sta_to_db_pin [get_pins -of_objects $register -filter "is_clock"]]
    $clock_pin disconnect
    $clock_pin connect $clock_net
} else {
    set part [$block findInst u_part1]
    lassign [$part getLocation] x y
    $part setPlacementStatus PLACED
    $part setLocation [expr {$x + 20 * [$block getDbUnitsPerMicron]}] $y
}
