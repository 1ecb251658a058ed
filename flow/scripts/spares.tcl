# ==============================================================================
# spares.tcl : Spare cell groups for metal-only changes
# ==============================================================================

# Sourced at the end of global placement (post_global_place.tcl), after the
# scan stitch, so that no spare flop joins a chain. The plan, its numbers
# and the reasons for them are in the Implementation Notes, section 10.
#
# Each group is one row segment of twelve spare cells and the tie cells that
# hold their inputs, named spare_<group>_<cell> and spare_<group>_tie<k>,
# on nets spare_<group>_lo<k>:
#   two inverters, two NAND2, two NOR2, an AND-OR-invert (a21oi), an
#   OR-AND-invert (o21ai), a 2:1 mux, a buf_2 and a buf_8, and one flop with
#   an asynchronous reset (dfrbp_1), except in the top's column groups.
# Every input is on a tie-low cell, never floating; a tie cell serves at most
# eight inputs, Liberty's fanout limit. The flop's reset is held active (its
# RESET_B on tie-low), so that its output is a known 0 from power-up without
# a clock edge, and its clock pin is on the level's clock root net, so that
# the tree builder balances it as a sink: a later change that uses it gets a
# balanced clock and reconnects D, RESET_B and Q only. No output drives a
# net.
#
# The cells are placed at the group's anchor on the nearest free row
# segment, FIRM, so that no later legalization moves them; the gates and tie
# cells and their nets are dont_touch, so that no repair sizes, buffers or
# removes them. The flops are left without dont_touch, because the tree
# builder stops on a dont_touch sink (ODB-0370); no repair step has a path
# through them (their D is a constant and their Q is unloaded).

set ::spare_kinds {
    inv_a  sg13g2_inv_1    inv_b  sg13g2_inv_1
    nand_a sg13g2_nand2_1  nand_b sg13g2_nand2_1
    nor_a  sg13g2_nor2_1   nor_b  sg13g2_nor2_1
    aoi    sg13g2_a21oi_1  oai    sg13g2_o21ai_1
    mux    sg13g2_mux2_1
    buf    sg13g2_buf_2    bufx8  sg13g2_buf_8
    flop   sg13g2_dfrbp_1
}

# Group anchors (lower left, um) of each level. The regions are those of the
# plan: west, east and middle at the partition; west column, east column and
# strip at the top.
proc ::spare_anchors {design} {
    set anchors {}
    if {$design eq "rxbf_part"} {
        # Middle band y = 160.75 to 852.29 um between the SRAM halos: four
        # heights 173 um apart. West sample registers at the west edge, the
        # partial-sum and count registers at the east edge, channel logic
        # between, and one group in each gap between two SRAMs.
        foreach y {247 420 593 766} {
            lappend anchors [list west 15 $y]
            foreach x {190 380 570 760} {
                lappend anchors [list middle $x $y]
            }
            lappend anchors [list east 933 $y]
        }
        lappend anchors [list middle 477 70] [list middle 477 940]
    } else {
        # West column (x up to 105 um) and east column (from 4,303 um) over
        # the partition row, and the strip below the partitions: the
        # register groups, the law sequencer and loader, the APB bridge and
        # the coherence stage's feed, every 240 um at two heights.
        foreach y {530 780 1030 1280} {
            lappend anchors [list west 30 $y] [list east 4340 $y]
        }
        set i 0
        for {set x 130} {$x <= 4210} {incr x 240} {
            lappend anchors [list strip $x [expr {$i % 2 ? 330 : 230}]]
            incr i
        }
    }
    return $anchors
}

# The top's column groups hold no flop. The column clock steps
# (top_post_cts.tcl) move or delay a leaf only when every sink on it is a
# column register, and a spare flop clustered with them would hold its leaf
# on the builder's own tree.
proc ::spare_has_flop {design region} {
    return [expr {$design eq "rxbf_part" || $region ni {west east}}]
}

proc ::spare_box_free {x0 y0 x1 y1 taken} {
    foreach box $taken {
        lassign $box bx0 by0 bx1 by1
        if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
            return 0
        }
    }
    return 1
}

proc ::spare_box_aligned {x0 y0 x1 y1 regions} {
    foreach box $regions {
        lassign $box bx0 by0 bx1 by1
        set overlaps [expr {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1}]
        set inside [expr {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1}]
        if {$overlaps && !$inside} {
            return 0
        }
    }
    return 1
}

proc ::spare_insert {} {
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set dbu    [$block getDbUnitsPerMicron]
    set design [$block getName]

    set masters {}
    set full 0
    foreach {kind name} $::spare_kinds {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { utl::error FLW 610 "spares: no master $name" }
        dict set masters $kind $master
        incr full [$master getWidth]
    }
    set tie [$db findMaster sg13g2_tielo]
    incr full [expr {3 * [$tie getWidth]}]

    set clock_net [[$block findBTerm clk] getNet]
    if {$clock_net eq "NULL"} { utl::error FLW 611 "spares: the clk port has no net" }

    # Fixed shapes: macros and every instance that legalization will not move.
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    # A cell astride a placement region's edge fails the placement check
    # (DPL-0008), so a group lies wholly inside a region or wholly outside.
    set regions {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }

    set group 0
    set placed {}
    foreach anchor [::spare_anchors $design] {
        lassign $anchor region ax ay
        set width $full
        if {![::spare_has_flop $design $region]} {
            set width [expr {$full - [[dict get $masters flop] getWidth]}]
        }
        set ax [expr {round($ax * $dbu)}]
        set ay [expr {round($ay * $dbu)}]
        # Nearest row segment that holds the whole group within 50 um.
        set best ""
        foreach row $rows {
            lassign $row ry rx0 rx1 orient site
            if {abs($ry - $ay) > 50 * $dbu} continue
            for {set step 0} {$step <= 40} {incr step} {
                set dx [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * 10 * $site}]
                set x [expr {$rx0 + round(double($ax + $dx - $rx0) / $site) * $site}]
                if {$x < $rx0 || $x + $width > $rx1} continue
                set y1 [expr {$ry + [$tie getHeight]}]
                if {![::spare_box_free $x $ry [expr {$x + $width}] $y1 $taken]} continue
                if {![::spare_box_aligned $x $ry [expr {$x + $width}] $y1 $regions]} continue
                set cost [expr {abs($x - $ax) + abs($ry - $ay)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $x $ry $orient]
                }
                break
            }
        }
        if {$best eq ""} {
            utl::error FLW 612 "spares: no free row segment near ($ax, $ay) for group $group"
        }
        lassign $best cost x y orient
        lappend taken [list $x $y [expr {$x + $width}] [expr {$y + [$tie getHeight]}]]

        # Tie cells first, then the spares, abutted from west to east.
        set ties {}
        for {set k 0} {$k < 3} {incr k} {
            set cell [odb::dbInst_create $block $tie "spare_${group}_tie$k"]
            set net  [odb::dbNet_create $block "spare_${group}_lo$k"]
            [$cell findITerm L_LO] connect $net
            lappend ties [list $cell $net 0]
        }
        set cells [lmap one $ties { lindex $one 0 }]
        set next 0
        foreach {kind name} $::spare_kinds {
            if {$kind eq "flop" && ![::spare_has_flop $design $region]} continue
            set cell [odb::dbInst_create $block [dict get $masters $kind] "spare_${group}_$kind"]
            lappend cells $cell
            foreach iterm [$cell getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                    continue
                }
                # Next tie cell with fewer than eight loads.
                while {[lindex $ties $next 2] >= 8} { incr next }
                lassign [lindex $ties $next] tie_cell tie_net loads
                $iterm connect $tie_net
                lset ties $next 2 [expr {$loads + 1}]
            }
        }
        set at $x
        foreach cell $cells {
            $cell setOrient $orient
            $cell setLocation $at $y
            $cell setPlacementStatus FIRM
            incr at [[$cell getMaster] getWidth]
        }
        lappend placed [list $group $region [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $cells]]
        incr group
    }
    # Supplies first: global_connect skips a dont_touch instance (ODB-0383).
    global_connect
    ::spare_keep
    foreach entry $placed {
        lassign $entry group region x y count
        puts [format "spares: group %d (%s) at (%.2f, %.2f) um, %d cells" $group $region $x $y $count]
    }
    puts "spares: [llength $placed] groups of up to [llength [dict keys $masters]] spare cells and 3 tie cells"
}

# dont_touch on every spare gate, tie cell and tie net (flops excepted, see
# above). Sourced again by the ECO after it lifts its own dont_touch marks.
proc ::spare_keep {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[string match spare_* [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
}
