# ==============================================================================
# post_cts.tcl : SRAM clocks, constraints and repair after the tree
# ==============================================================================

# Buffers of the tree below one root net, which the walk passes through
proc tree_buffer {iterm} {
    set cell [lindex [get_lib_cells -quiet [[[$iterm getInst] getMaster] getName]] 0]
    return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Leaf nets of the register tree, with their driver and sink count
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver ""
        set sinks 0
        set branches 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            incr sinks
            if {[tree_buffer $iterm]} {
                set next [output_net [$iterm getInst]]
                if {$next ne "NULL"} {
                    lappend pending $next
                    incr branches
                }
            }
        }
        if {$branches == 0 && $driver ne ""} {
            lappend leaves [list $net $driver $sinks]
        }
    }
    return $leaves
}

# SRAM clock pins
# Each pin joins a leaf net with fewer than 8 sinks, because the kit's fanout
# limit of 8 binds the tree too. Among the leaves within reach of the pin the
# earliest one is taken: an early SRAM clock gives the read path more time
# and the SRAM's input pins more hold margin, and the inputs have setup slack
# to spare. Leaves were first chosen by distance alone, and one SRAM then
# missed hold at its data pins by 0.018 ns at sign-off.
set fanout_limit 8
set reach        200000
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc leaf_arrival {driver} {
    set pin [get_pins -quiet [$driver getName]/X]
    if {$pin eq ""} {
        return 1e9
    }
    return [get_property $pin arrival_max_rise]
}

foreach entry $::sram_clock_pins {
    lassign $entry iterm root_name
    set root [$block findNet $root_name]
    if {![info exists leaves($root_name)]} {
        set leaves($root_name) [leaf_nets $root]
    }
    lassign [$iterm getAvgXY] found pin_x pin_y

    # leaves with room, by distance from the pin
    set candidates {}
    set index 0
    foreach leaf $leaves($root_name) {
        lassign $leaf net driver sinks
        if {$sinks < $fanout_limit} {
            set box [$driver getBBox]
            set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distance [expr {abs($center_x - $pin_x) + abs($center_y - $pin_y)}]
            lappend candidates [list $index $distance [leaf_arrival $driver]]
        }
        incr index
    }
    if {[llength $candidates] == 0} {
        utl::error FLW 500 "post_cts: no leaf net of $root_name has room for an SRAM clock pin"
    }
    set candidates [lsort -real -index 1 $candidates]
    set best [lindex $candidates 0]
    foreach candidate $candidates {
        if {[lindex $candidate 1] > $reach} break
        if {[lindex $candidate 2] < [lindex $best 2]} {
            set best $candidate
        }
    }

    lassign $best index best_distance arrival
    lassign [lindex $leaves($root_name) $index] net driver sinks
    $iterm connect $net
    lset leaves($root_name) $index 2 [expr {$sinks + 1}]
    puts [format "post_cts: %s/%s on %s, %d sinks, %.1f um from its driver, driver arrival %.3f ns" \
              [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] \
              [expr {$sinks + 1}] [expr {$best_distance / 1000.0}] $arrival]
}

# Clock port diodes
# port_buffers.tcl leaves the clock ports out, because the tree builder
# stops on a diode in the clock net.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL"} continue
        set cell [odb::dbInst_create $block $diode "port_diode_[$bterm getName]"]
        [$cell findITerm A] connect [$bterm getNet]
        set box [$bterm getBBox]
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        puts "post_cts: diode on clock port [$bterm getName]"
    }
}
global_connect

# Constraints against the built tree
# Port budgets count from the mean clock arrival, which the SDC measures
# only once the tree is marked as built.
set ::clock_tree_built 1
source $::env(RXBF_SDC)
source $::env(RXBF_ROOT)/flow/scripts/hold_budget.tcl
estimate_parasitics -placement
# At the top, the input ports' minimum delays from the mean clock arrival
# over both levels (hold_budget.tcl), on the tree's placement estimates
if {[llength $::budget_parts] > 0} {
    ::hold_ports_to_flat_reference $::budget_parts
}
report_worst_slack -max
report_worst_slack -min

# Timing repair
# At 6.25 ns the repair strung 92 rebuffer cells in chains on the partition's
# sum_w inputs (setup -0.199 ns, TNS -1.216 ns after it), and removing the
# chains gave -0.126 ns and -0.344 ns with hold unchanged (run C26), so
# post_repair.tcl removes them here as after the placement's repair.
repair_timing_helper
source $::env(RXBF_ROOT)/flow/scripts/post_repair.tcl

# Repair buffers join no fence group, so those that landed inside a fence
# join its group, or the detailed placer can find no room for them there.
foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} continue
    set group [lindex $groups 0]
    foreach box [$region getBoundaries] {
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
            lassign [$inst getLocation] x y
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $inst
            }
        }
    }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
