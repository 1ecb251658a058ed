# ==============================================================================
# part_route.tcl : Partition steps before global routing
# ==============================================================================

# Delay cells at SRAM inputs short of hold, then the routing layers
source $::env(RXBF_ROOT)/flow/scripts/sram_hold.tcl

# Two-port SRAM inputs
# The SRAMs' abstract carries no antenna values, so the router repairs no
# antenna at their input pins. The stricter antenna deck found two address
# nets of this partition at a ratio of 260.8 against the limit of 200 (runs
# C9 and T17). Each SRAM input gets a diode, or its tie cell, in the nearest
# row beyond the SRAM's pin edge that reaches the pin's x (the rows are cut
# round the SRAM's halo), so that the diode joins the net a halo's width from
# the pin. This
# runs after sram_hold.tcl, so that the diode sits on the net that finally
# reaches the pin.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set height [[[lindex [$block getRows] 0] getSite] getHeight]

# The y of the nearest row beyond an SRAM edge at x: below the edge if
# below is 1, else above it
proc part_route_row {block x edge below} {
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x >= [$box xMax]} continue
        set y [$box yMin]
        if {$below ? [$box yMax] > $edge : $y < $edge} continue
        if {$best eq "" || abs($y - $edge) < abs($best - $edge)} {
            set best $y
        }
    }
    if {$best eq ""} {
        error "part_route: no row [expr {$below ? {below} : {above}}] $edge at x $x"
    }
    return $best
}

set diodes {}
set ties   {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {![$pin isInputSignal] || $net eq "NULL"} continue
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set cell ""
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
                set cell [$other getInst]
            }
        }
        if {$cell eq ""} {
            set cell [odb::dbInst_create $block $diode "part_sram_diode_[llength $diodes]"]
            [$cell findITerm A] connect $net
            lappend diodes $cell $pin
        } else {
            lappend ties $cell $pin
        }
        set pin_box [$pin getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {([$pin_box yMin] + [$pin_box yMax]) / 2 < $middle} {
            set y [part_route_row $block $x [$box yMin] 1]
        } else {
            set y [part_route_row $block $x [$box yMax] 0]
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
}
global_connect
detailed_placement
check_placement

# How far legalization took each diode and tie cell from its pin
set worst 0
foreach {cell pin} [concat $diodes $ties] {
    lassign [$cell getLocation] x y
    set pin_box [$pin getBBox]
    set dx [expr {abs($x - ([$pin_box xMin] + [$pin_box xMax]) / 2)}]
    set dy [expr {min(abs($y - [$pin_box yMax]), abs($y + $height - [$pin_box yMin]))}]
    set worst [expr {max($worst, $dx + $dy)}]
}
puts [format "part_route: %d diodes and %d tie cells at two-port SRAM inputs, at most %.1f um from the pin" \
          [expr {[llength $diodes] / 2}] [expr {[llength $ties] / 2}] [expr {$worst / double($dbu)}]]
