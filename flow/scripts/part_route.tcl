# ==============================================================================
# part_route.tcl : Partition steps before global routing
# ==============================================================================

# Delay cells at SRAM inputs short of hold, buffers at the drivers of the
# partial-sum registers, then the routing layers
source $::env(RXBF_ROOT)/flow/scripts/sram_hold.tcl
source $::env(RXBF_ROOT)/flow/scripts/sum_buffers.tcl

# The repair at global route aims setup at 0.25 ns. In run C20 it stopped
# at -0.042 ns, and sign-off read the path from sum_w[0] into the east sum
# register at -0.348 ns where the flow's final report read -0.11 ns: its
# input buffer drives 555 um of wire and the last adder gate 443 um, and
# both were left at their smallest size (run C18 had upsized the buffer).
set ::env(SETUP_SLACK_MARGIN) 0.25

# The same repair holds slew to 1.0 ns, a limit of the flow's alone. In run
# C21 it upsized that input buffer to buf_16 and read the path met, but the
# adder gate still drove the 443 um at 1.69 ns of slew, and sign-off read
# -0.410 ns; 64 output pins of C21 were over 1.0 ns, against none over
# sign-off's limit.
set_max_transition 1.0 [current_design]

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

# Input port diodes at their pins
# port_buffers.tcl puts a diode at each input pin before any repair, but the
# tree stage's hold repair then puts delay cells behind some pins, and
# legalization pushed their diodes away: in run C18 the diode of coarse[28]
# stood 57 um from its pin and that of scan_in[0] 45 um, with the delay
# cell's gate between them and the pin. The top's wire into such a pin
# charges that gate before the router reaches the diode, which the
# stricter antenna deck found at a ratio of 258.4 on the top's GDS (runs
# T30 and T34). Each input's diode is therefore moved to the free place
# nearest its pin and fixed there (FIRM); legalization then moves the other
# cells. The clock ports' diodes (post_cts.tcl) are moved the same way.
proc part_route_free {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
            return 0
        }
    }
    return 1
}

set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set width [$diode getWidth]
set reach [expr {80 * $dbu}]
set pin_diodes 0
set worst 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set cell ""
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            set cell [$iterm getInst]
            break
        }
    }
    if {$cell eq ""} {
        set cell [odb::dbInst_create $block $diode "port_diode_pin_$pin_diodes"]
        [$cell findITerm A] connect $net
    }
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set near {}
    foreach one $fixed {
        lassign $one bx0 by0 bx1 by1
        if {$bx1 > $px - 2 * $reach && $bx0 < $px + 2 * $reach && $by1 > $py - 2 * $reach && $by0 < $py + 2 * $reach} {
            lappend near $one
        }
    }
    set best ""
    foreach row $rows {
        lassign $row ry rx0 rx1 orient site
        set dy [expr {abs($ry + $height / 2 - $py)}]
        if {$dy > $reach} continue
        for {set step 0} {$step <= 200} {incr step} {
            set dx [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
            set x [expr {$rx0 + round(double($px - $width / 2 + $dx - $rx0) / $site) * $site}]
            if {$x < $rx0 || $x + $width > $rx1} continue
            if {![part_route_free $x $ry [expr {$x + $width}] [expr {$ry + $height}] $near]} continue
            set cost [expr {abs($x + $width / 2 - $px) + $dy}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $x $ry $orient]
            }
            break
        }
    }
    if {$best eq ""} {
        error "part_route: no free place within 80 um of input [$bterm getName] for its diode"
    }
    lassign $best cost x y orient
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    lappend fixed [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    set worst [expr {max($worst, $cost)}]
    incr pin_diodes
}
global_connect
detailed_placement
check_placement

# Inputs where a gate stands nearer the pin than the diode does
set behind {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set diode_at ""
    set gate_at ""
    foreach iterm [$net getITerms] {
        set cbox [[$iterm getInst] getBBox]
        set d [expr {abs(([$cbox xMin] + [$cbox xMax]) / 2 - $px) + abs(([$cbox yMin] + [$cbox yMax]) / 2 - $py)}]
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            if {$diode_at eq "" || $d < $diode_at} { set diode_at $d }
        } elseif {$gate_at eq "" || $d < $gate_at} {
            set gate_at $d
        }
    }
    if {$gate_at ne "" && $gate_at < $diode_at} {
        lappend behind [$bterm getName]
    }
}
puts [format "part_route: %d input diodes at their pins, at most %.1f um from the pin; %d inputs with a gate nearer the pin than the diode %s" \
          $pin_diodes [expr {$worst / double($dbu)}] [llength $behind] [lrange $behind 0 9]]
