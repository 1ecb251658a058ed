# ==============================================================================
# floorplan_bad.tcl : Damaged partition floorplan for check_floorplan
# ==============================================================================

# Applied to a good placed partition in memory only: one southern SRAM turned
# upright, one sample pin moved to the south edge, one scan chain cut, the
# spare groups of the east region removed, one spare flop clocked from a tie
# net and the die put back to the outline of run C5.
set block [ord::get_db_block]
set sram  [$block findInst u_ch0/u_sram/u_macro]
set x0    [[$sram getBBox] xMin]
set y0    [[$sram getBBox] yMin]
$sram setPlacementStatus PLACED
$sram setOrient R0
lassign [$sram getLocation] x y
$sram setLocation [expr {$x + $x0 - [[$sram getBBox] xMin]}] [expr {$y + $y0 - [[$sram getBBox] yMin]}]

place_pin -pin_name {smp_w_data[0]} -layer Metal2 -location {500.16 0} -pin_size {0.2 1.0} \
    -force_to_die_boundary

foreach iterm [[[$block findBTerm {scan_in[2]}] getNet] getITerms] {
    $iterm disconnect
}

set east [expr {[[$block getCoreArea] xMax] - 100 * [$block getDbUnitsPerMicron]}]
set removed {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getBBox] xMin] > $east} {
        lappend removed $inst
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 0 }
}
foreach inst $removed {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}

# A west group's spare flop clocked from its tie net instead of the clock.
set flop [$block findInst spare_0_flop]
set clk_pin [$flop findITerm CLK]
$clk_pin disconnect
$clk_pin connect [$block findNet spare_0_lo0]

set die [$block getDieArea]
set outline [odb::Rect]
$outline init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + 980000}]
$block setDieArea $outline
