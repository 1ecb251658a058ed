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
# Each pin joins the nearest leaf net with fewer than 8 sinks, because the
# kit's fanout limit of 8 binds the tree too.
set fanout_limit 8
set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
    lassign $entry iterm root_name
    set root [$block findNet $root_name]
    if {![info exists leaves($root_name)]} {
        set leaves($root_name) [leaf_nets $root]
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best -1
    set best_distance 0
    set index 0
    foreach leaf $leaves($root_name) {
        lassign $leaf net driver sinks
        if {$sinks < $fanout_limit} {
            set box [$driver getBBox]
            set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distance [expr {abs($center_x - $pin_x) + abs($center_y - $pin_y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    if {$best < 0} {
        utl::error FLW 500 "post_cts: no leaf net of $root_name has room for an SRAM clock pin"
    }
    lassign [lindex $leaves($root_name) $best] net driver sinks
    $iterm connect $net
    lset leaves($root_name) $best 2 [expr {$sinks + 1}]
    puts [format "post_cts: %s/%s on %s, %d sinks, %.1f um from its driver" \
              [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] \
              [expr {$sinks + 1}] [expr {$best_distance / 1000.0}]]
}

# Constraints against the built tree
# Port budgets count from the mean clock arrival, which the SDC measures
# only once the tree is marked as built.
set ::clock_tree_built 1
source $::env(RXBF_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Timing repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
