# ==============================================================================
# pins.tcl : Pin placement helpers for both levels
# ==============================================================================

# Pins on the west and east edges use horizontal layers, on the south edge
# vertical ones; each pin is a short stub at the die boundary.
proc place_edge_pin {name layer edge position} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x0 [expr {[$die xMin] / double($dbu)}]
    set x1 [expr {[$die xMax] / double($dbu)}]
    set y0 [expr {[$die yMin] / double($dbu)}]
    switch $edge {
        west  { set location [list $x0 $position]; set size {1.0 0.2} }
        east  { set location [list $x1 $position]; set size {1.0 0.2} }
        south { set location [list $position $y0]; set size {0.2 1.0} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
        -force_to_die_boundary
}

# Spread names evenly over span {low high} on one layer, snapped to pitch.
proc spread_pins {names layer edge low high pitch} {
    set count [llength $names]
    set step  [expr {floor(($high - $low) / $count / $pitch) * $pitch}]
    if {$step < $pitch} {
        error "[llength $names] pins do not fit on $edge between $low and $high um"
    }
    set start [expr {round(($low + ($high - $low - $step * ($count - 1)) / 2.0) / $pitch) * $pitch}]
    set positions {}
    foreach name $names {
        place_edge_pin $name $layer $edge $start
        lappend positions $name $start
        set start [expr {$start + $step}]
    }
    return $positions
}

proc bus_names {name low high} {
    set names {}
    for {set i $low} {$i <= $high} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}
