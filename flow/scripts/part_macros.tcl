# ==============================================================================
# part_macros.tcl : Partition SRAMs in the four corners
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Channels 0 and 1 take the west corners, 2 and 3 the east ones, even
# channels the south. The southern pair is mirrored (MX) and the northern one
# upright (R0), so that all SRAM pins face the middle band.
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "RM_IHPSG13_2P_256x16_c2_bm_bist"} continue
    if {![regexp {u_ch([0-3])} [$inst getName] -> channel]} {
        error "part_macros: SRAM [$inst getName] belongs to no channel"
    }
    set width  [expr {[$master getWidth]  / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {$channel < 2 ? $core_x0 : $core_x1 - $width}]
    if {$channel % 2 == 0} {
        set y $core_y0
        set orientation MX
    } else {
        set y [expr {$core_y1 - $height}]
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    incr placed
}
if {$placed != 4} {
    error "part_macros: placed $placed SRAMs, expected 4"
}
