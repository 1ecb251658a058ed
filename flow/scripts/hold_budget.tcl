# ==============================================================================
# hold_budget.tcl : Partition ports held to their budgets in hold repair
# ==============================================================================

# The partition's budgets promise only that an output changes no earlier
# than the partition's clock arrival at its registers, and ask only that an
# input changes no earlier than that arrival. The timing view's arcs carry
# the partition's own register, wire and hold figures on top of that, and
# the top met hold at the east column only on that surplus (run T19: -0.241
# ns outside at u_part3's transmit outputs). For hold repair each
# clock-to-output arc is set, at its early side only, to the view's smallest
# insertion delay of the corner, and each hold check of an input that the
# top's own logic drives to its largest, so the top itself holds every
# partition port to its minimum outside time of 0. Nothing restores them, because sign-off reads the views
# anew.
proc ::view_insertion {lib kind} {
    set channel [open $lib r]
    set text [read $channel]
    close $channel
    set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $text match insertion]} {
        error "hold_budget: $lib has no ${kind}_clock_tree_path"
    }
    return $insertion
}

# Whether a pin is driven, through buffers only, by another partition
proc ::from_partition {pin} {
    set net [get_nets -quiet -of_objects $pin]
    while {$net ne ""} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return 0
        }
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell ref_name] eq "rxbf_part"} {
            return 1
        }
        if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
            return 0
        }
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    return 0
}

set budget_parts {}
foreach inst [get_cells -quiet *] {
    if {[get_property $inst ref_name] eq "rxbf_part"} {
        lappend budget_parts $inst
    }
}
if {[llength $budget_parts] > 0} {
    set held 0
    set checked 0
    foreach scene {slow fast} {
        set earliest [::view_insertion $::env(PART_VIEWS)/rxbf_part_$scene.lib min]
        set latest   [::view_insertion $::env(PART_VIEWS)/rxbf_part_$scene.lib max]
        foreach inst $budget_parts {
            set name  [get_full_name $inst]
            set clock [get_pins $name/clk]
            foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                if {[catch {get_timing_edges -from $clock -to $pin} arcs] || [llength $arcs] == 0} continue
                set_assigned_delay -cell -min -scene $scene -from $clock -to $pin $earliest
                incr held
            }
            # An input that another partition drives already has that
            # partition's output at its budget, and checking both ends at
            # their extreme insertion delays put 1,402 hold buffers into the
            # buses between partitions and left setup at -1.10 ns (the first
            # release run of 1.1). Inputs without a hold check (the clock,
            # the feedthroughs) are refused by the command and left alone.
            foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
                if {[::from_partition $pin]} continue
                if {[catch {set_assigned_check -hold -scene $scene -from $clock -to $pin $latest}]} continue
                incr checked
            }
        }
        puts [format "hold_budget: %s outputs held from %.3f ns, inputs checked from %.3f ns" $scene $earliest $latest]
    }
    puts "hold_budget: $held clock-to-output arcs and $checked input hold checks of [llength $budget_parts] partitions"
}
