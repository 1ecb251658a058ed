# ==============================================================================
# block_diodes.tcl : Antenna diodes beside gates that partitions drive
# ==============================================================================

# The partition's abstract carries no antenna values, so the router sees no
# diffusion at its output pins and a top wire from such a pin can charge the
# gates at its far end. Each of those gates gets a diode beside it.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rxbf_part"} continue
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal]} continue
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set gate [$sink getInst]
            if {[[$gate getMaster] isBlock]} continue
            # The nets of u_part3's partial sums are kept from the repair
            # (sum_outputs.tcl), and a kept net takes no new pin.
            set kept [$net isDoNotTouch]
            $net setDoNotTouch 0
            set cell [odb::dbInst_create $block $diode "block_diode_$count"]
            [$cell findITerm A] connect $net
            $net setDoNotTouch $kept
            lassign [$gate getLocation] x y
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            incr count
        }
    }
}
puts "block_diodes: $count diodes beside gates that partitions drive"

# The same holds the other way: a top wire into a partition input charges
# the gate behind the pin, which the abstract does not show either. In the
# release run T30 the stricter antenna deck found two such gates inside
# u_part2, the partition's hold delay cells at coarse[28] and scan_in[0],
# at ratios of 257.6 and 201.5, whose top drivers stood about 200 and 380 um
# from the pins (design review DR-49). Each partition input that a top cell
# drives from 50 um or more away therefore gets a diode just outside the
# partition's edge at the pin, so that the router can join it near the
# pin. Inputs from another partition are driven from under 50 um
# (912 of 1,864 inputs in T30; 444 of the 952 driven from the top lie
# farther) and are left alone. In run T35 the step placed 443 diodes, and
# the stricter deck found no shape over a limit on the top's GDS.
set reach [expr {50 * [$block getDbUnitsPerMicron]}]
set diode_width  [$diode getWidth]
set diode_height [$diode getHeight]
set input_count 0
set input_diodes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rxbf_part"} continue
    set outline [$inst getBBox]
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal]} continue
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set pin_box [$pin getBBox]
        set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set far 0
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            if {[[[$driver getInst] getMaster] isBlock]} {
                set far 0
                break
            }
            set box [$driver getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
            set far [expr {max($far, $distance)}]
        }
        if {$far < $reach} continue
        if {[$pin_box yMin] <= [$outline yMin]} {
            set x [expr {$px - $diode_width / 2}]
            set y [expr {[$outline yMin] - $diode_height}]
        } elseif {[$pin_box yMax] >= [$outline yMax]} {
            set x [expr {$px - $diode_width / 2}]
            set y [$outline yMax]
        } elseif {[$pin_box xMin] <= [$outline xMin]} {
            set x [expr {[$outline xMin] - $diode_width}]
            set y [expr {$py - $diode_height / 2}]
        } elseif {[$pin_box xMax] >= [$outline xMax]} {
            set x [$outline xMax]
            set y [expr {$py - $diode_height / 2}]
        } else {
            error "block_diodes: [$inst getName]/[[$pin getMTerm] getName] touches no edge of the partition's outline"
        }
        set cell [odb::dbInst_create $block $diode "block_input_diode_$input_count"]
        [$cell findITerm A] connect $net
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        # The halo beside a partition has no rows, and below the partitions
        # the register group fences start past it: a diode outside the
        # fence's group could only be legalized beyond the fence.
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {$px >= [$box xMin] && $px <= [$box xMax] &&
                    $y - $reach / 2 >= [$box yMin] && $y - $reach / 2 <= [$box yMax]} {
                    set fence [$block findGroup [$region getName]]
                    if {$fence ne "NULL"} { $fence addInst $cell }
                }
            }
        }
        lappend input_diodes $cell $px $py
        incr input_count
    }
}
puts "block_diodes: $input_count diodes beside partition inputs driven from 50 um or more"

global_connect

# Slew, capacitance and fanout once more on placement parasitics, since the
# tree's timing repair can leave long nets behind.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

set farthest 0
foreach {cell px py} $input_diodes {
    set box [$cell getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "block_diodes: partition input diodes at most %.1f um from their pins" \
          [expr {$farthest / double([$block getDbUnitsPerMicron])}]]

# The repair at global route keeps its setup and electrical work, but fixes
# hold only below zero. With the 0.10 ns margin it put delay cells of 0.8 ns
# (slow corner) into the pixel path for hold misses that routing did not
# confirm, and that path missed setup by 1.57 ns (run T6).
set ::env(HOLD_SLACK_MARGIN) 0.0

# Setup is repaired here to 0.3 ns, because the estimate at global route read
# the path from u_part3's count into the coherence weighting 0.42 ns better
# than the routed extraction (runs C7 and T13: -0.025 ns at global route,
# -0.445 ns routed), and the ECO closed only part of that.
set ::env(SETUP_SLACK_MARGIN) 0.3

# Delay cells at the law SRAMs' inputs short of hold, as in the partition
source $::env(RXBF_ROOT)/flow/scripts/sram_hold.tcl

# Law SRAM inputs
# The law SRAMs' abstract carries no antenna values either. A diode at the
# pin edge fell in the cut rows around the SRAM and was legalized up to
# 230 um away, past the law word fence, so it met the pin only on Metal4 or
# Metal5 (stricter antenna deck on run T16, ratios up to 247). Each diode now
# joins the law word fence above its SRAM, at the pin's x on the fence's
# bottom row. A tied pin gets its tie cell moved there instead, because the
# tie cell's own diffusion protects the pin. This runs after sram_hold.tcl,
# so that a diode sits on the net that finally reaches the pin.
set sram_count 0
set tie_count  0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} continue
    set box   [$inst getBBox]
    set fence ""
    foreach region [$block getRegions] {
        foreach edge [$region getBoundaries] {
            if {[$edge xMin] >= [$box xMax] || [$edge xMax] <= [$box xMin]} continue
            if {[$edge yMin] < [$box yMax]} continue
            if {$fence eq "" || [$edge yMin] < $fence_y} {
                set fence   [lindex [$region getGroups] 0]
                set fence_y [$edge yMin]
            }
        }
    }
    if {$fence eq ""} {
        error "block_diodes: no fence above [$inst getName]"
    }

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
            set cell [odb::dbInst_create $block $diode "sram_diode_$sram_count"]
            [$cell findITerm A] connect $net
            incr sram_count
        } else {
            incr tie_count
        }
        set pin_box [$pin getBBox]
        $cell setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $fence_y
        $cell setPlacementStatus PLACED
        $fence addInst $cell
    }
}
puts "block_diodes: $sram_count diodes and $tie_count tie cells at law SRAM inputs"
global_connect
detailed_placement
check_placement

# Clock nets route on Metal4 and above, where the tree's estimate put them
# (top_pre_cts.tcl), so that the routed arrivals keep the tree's balance.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-TopMetal1
