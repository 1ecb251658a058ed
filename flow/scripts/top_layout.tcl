# ==============================================================================
# top_layout.tcl : Top-level block and SRAM positions
# ==============================================================================

proc ::grid_floor {value pitch} {
    return [format %.3f [expr {floor($value / $pitch + 1e-6) * $pitch}]]
}

# Positions in um of the lower-left corners, from the core outline and the
# sizes of the partition abstract and the law SRAM.
proc ::top_layout {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set x0 [expr {[$core xMin] / double($dbu)}]
    set x1 [expr {[$core xMax] / double($dbu)}]
    set y0 [expr {[$core yMin] / double($dbu)}]
    set y1 [expr {[$core yMax] / double($dbu)}]

    set part [[ord::get_db] findMaster rxbf_part]
    set sram [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
    set part_width  [expr {[$part getWidth]  / double($dbu)}]
    set part_height [expr {[$part getHeight] / double($dbu)}]
    set sram_width  [expr {[$sram getWidth]  / double($dbu)}]

    set west_column 90.0
    set east_column 130.0
    set channel     40.0
    set strip       350.0

    set layout [dict create]
    dict set layout dbu $dbu
    dict set layout part_width $part_width
    dict set layout part_height $part_height
    # Partition origins sit on the routing grid (0.48 um across, 0.42 um up),
    # so that each top pin lines up with the partition pin that it faces. The
    # channels are therefore up to 0.48 um narrower than 40 um.
    set y [::grid_floor [expr {$y1 - $part_height}] 0.42]
    set x [::grid_floor [expr {$x0 + $west_column + $channel}] 0.48]
    for {set p 0} {$p < 4} {incr p} {
        dict set layout u_part$p [list $x $y]
        set x [::grid_floor [expr {$x + $part_width + $channel}] 0.48]
    }
    set x [expr {$x - $channel}]
    set east_edge [expr {$x + $channel + $east_column}]
    if {$east_edge > $x1 + 0.01} {
        error "top_layout: the row of partitions ends at $east_edge um, beyond the core at $x1 um"
    }
    if {$y0 + $strip + $channel > $y + 0.01} {
        error "top_layout: the strip and its channel end above the partitions at $y um"
    }

    set gap [expr {($x1 - $x0 - 4 * $sram_width) / 5.0}]
    for {set k 0} {$k < 4} {incr k} {
        dict set layout u_law_sram$k [list [expr {$x0 + $gap + $k * ($sram_width + $gap)}] $y0]
    }
    dict set layout law_gap $gap
    dict set layout sram_width $sram_width
    dict set layout core [list $x0 $y0 $x1 $y1]
    return $layout
}

# Height in um of a pin of the partition abstract, in the partition's frame.
proc ::part_pin_height {name} {
    set master [[ord::get_db] findMaster rxbf_part]
    set mterm  [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        error "part_pin_height: the partition has no pin $name"
    }
    set box [$mterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
