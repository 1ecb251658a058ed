# ==============================================================================
# hold_budget.tcl : Partition ports held to their budgets in timing repair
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
#
# The setup side of those inputs is held the same way. The view's setup arc
# carries only what the partition's own path needs, so the top saw slack
# that belongs to the partition: in run T27 its hold repair put a
# dlygate4sd3_1 on the scan_in port paths into u_part1 to u_part3, and flat
# timing found them 0.047 to 0.065 ns over their budget of 5.075 ns outside
# (design review DR-45). Each such input's setup check is therefore set, at
# the slow corner, to what the budget leaves inside (period less setup
# uncertainty less the input's outside budget in the partition's
# constraints) less the partition's clock insertion, so that its required
# time is the partition's clock arrival plus the outside budget. Setup
# repair then holds the top to the budget, and hold repair, which inserts
# no delay that would break setup, can no longer spend the partition's
# share. Flat timing counts from the mean arrival at the partition's
# registers, which the view does not give: its largest insertion delay
# derated late, as the partition's constraints derate, came within 0.02 ns
# of it on the register-launched inputs of run T28 (focusing bits at
# u_part1: +0.026 ns here against +0.014 ns in the budget table), while
# inputs from the top's ports read about 0.2 ns worse here than flat, as
# the top's port delays count from the mean of its own registers only. The
# value replaces the view's own arc, which is the smaller wherever the
# partition keeps its inside budget by more than that estimate's error; the
# inside slack of every input group that the top drives was +0.19 ns or
# more in run T27 (the port budget table). Ports that the partition's mode
# func holds by case analysis (scan_en, test_mode) carry no budget there
# and keep the view's arc.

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
    source $::env(RXBF_ROOT)/scripts/port_budgets.tcl
    set budgets [::port_budgets::from_sdc [list $::env(RXBF_ROOT)/constraints/rxbf_part/func.sdc \
                                                $::env(RXBF_ROOT)/constraints/rxbf_part/scan.sdc] func]
    set top_period [get_property [get_clocks clk] period]
    if {abs($top_period - [dict get $budgets period]) > 1e-6} {
        error "hold_budget: clock clk has a period of $top_period ns at the top and\
               [dict get $budgets period] ns in the partition's constraints"
    }
    set inside_limit [expr {[dict get $budgets period] - [dict get $budgets uncertainty setup]}]
    set late_derate  [dict get $budgets late_derate]
    set held 0
    set checked 0
    set setup_checked 0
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
                set port [get_name $pin]
                if {$scene ne "slow" || [::port_budgets::matches [dict get $budgets cased] $port]} continue
                set outside [::port_budgets::budget [dict get $budgets records] $port input max]
                if {$outside eq ""} {
                    error "hold_budget: $port has no input delay in the partition's constraints"
                }
                set_assigned_check -setup -scene $scene -from $clock -to $pin \
                    [expr {$inside_limit - $outside - $latest * $late_derate}]
                incr setup_checked
            }
        }
        puts [format "hold_budget: %s outputs held from %.3f ns, inputs checked from %.3f ns" $scene $earliest $latest]
    }
    puts "hold_budget: $held clock-to-output arcs, $checked input hold checks and $setup_checked input\
          setup checks of [llength $budget_parts] partitions"
}
