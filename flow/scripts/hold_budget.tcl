# ==============================================================================
# hold_budget.tcl : Partition outputs held to their budget in hold repair
# ==============================================================================

# The partition's budgets promise only that an output changes no earlier
# than the partition's clock arrival at its registers. The timing view's
# clock-to-output arcs carry the partition's own register and wire delay on
# top of that, and the top met hold at the east column only on that
# surplus (run T19: -0.241 ns outside at u_part3's transmit outputs). For
# hold repair each such arc is set, at its early side only, to the view's
# smallest insertion delay of the corner, so the top supplies the rest.
# The arcs are restored by nothing, because sign-off reads the views anew.
proc ::view_insertion {lib} {
    set channel [open $lib r]
    set text [read $channel]
    close $channel
    if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text match insertion]} {
        error "hold_budget: $lib has no min_clock_tree_path"
    }
    return $insertion
}

set budget_parts {}
foreach inst [get_cells -quiet *] {
    if {[get_property $inst ref_name] eq "rxbf_part"} {
        lappend budget_parts $inst
    }
}
if {[llength $budget_parts] > 0} {
    set held 0
    foreach scene {slow fast} {
        set insertion [::view_insertion $::env(PART_VIEWS)/rxbf_part_$scene.lib]
        foreach inst $budget_parts {
            set name [get_full_name $inst]
            set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
            foreach pin $outputs {
                if {[catch {get_timing_edges -from [get_pins $name/clk] -to $pin} arcs] || [llength $arcs] == 0} continue
                set_assigned_delay -cell -min -scene $scene -from [get_pins $name/clk] -to $pin $insertion
                incr held
            }
        }
        puts [format "hold_budget: %s clock-to-output arcs held at %.3f ns" $scene $insertion]
    }
    puts "hold_budget: $held arcs of [llength $budget_parts] partitions"
}
