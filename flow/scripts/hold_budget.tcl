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

# ------------------------------------------------------------------------------
# Top input ports held from the mean arrival over both levels
# ------------------------------------------------------------------------------
# The top's constraints count each input port's minimum delay from the mean
# clock arrival of the registers that the layout at hand shows. At the top
# that is the top's own registers, while flat timing of both levels also
# counts the partitions' registers, which the tree reaches earlier, and two
# ADC inputs of the release run T30 that the top's sign-off passed missed hold
# by 0.002 ns in flat timing (design review DR-47). The flow therefore
# estimates the mean over both levels at the fast corner, from the top's
# registers, each partition's clock pin and the partition's own register count
# and mean arrival from that pin (written beside its views by
# write_views.tcl), and sets the minimum delay of each input port that counts
# from clk that much earlier, so that hold repair holds the ports to the flat
# reference. Only the minimum side changes; sign-off reads the constraints
# anew. test_mode, which every sign-off mode holds by case analysis, keeps
# its own. On T30's routed top with sign-off's parasitics the
# estimate was 1.171 ns against 1.237 ns over the top's registers, and the
# shift of 0.066 ns took adc_data[97] from +0.065 ns to -0.001 ns, where flat
# timing read -0.002 ns.
proc ::part_arrival {file} {
    if {![file exists $file]} {
        error "hold_budget: $file is missing; the partition's views are older than write_views.tcl"
    }
    set channel [open $file r]
    set text [read $channel]
    close $channel
    if {![regexp -line {^registers (\d+)$} $text -> registers] ||
        ![regexp -line {^mean_ns ([-0-9.]+)$} $text -> mean]} {
        error "hold_budget: $file has no 'registers' or 'mean_ns' line"
    }
    return [list $registers $mean]
}

proc ::flat_reference {parts scene} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $latencies clk]} {
        error "hold_budget: clock clk reaches no register of the top"
    }
    set top_sum 0.0
    set top_count 0
    dict for {pin corners} [dict get $latencies clk] {
        if {![dict exists $corners $scene]} {
            error "hold_budget: [sta::get_full_name $pin] has no clk arrival at $scene"
        }
        set top_sum [expr {$top_sum + [dict get $corners $scene]}]
        incr top_count
    }
    lassign [::part_arrival $::env(PART_VIEWS)/rxbf_part_$scene.arrival] registers mean
    set part_sum 0.0
    set part_count 0
    foreach inst $parts {
        set pin [get_pins [get_full_name $inst]/clk]
        set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $at clk $scene]} {
            error "hold_budget: [get_full_name $pin] has no clk arrival at $scene"
        }
        set part_sum [expr {$part_sum + $registers * ([dict get $at clk $scene] + [sta::time_ui_sta $mean])}]
        incr part_count $registers
    }
    return [list [sta::time_sta_ui [expr {$top_sum / $top_count}]] $top_count \
                [sta::time_sta_ui [expr {($top_sum + $part_sum) / ($top_count + $part_count)}]] \
                [expr {$top_count + $part_count}]]
}

# Called by the stages that hold the parasitics that the repair is judged
# on: the tree stage (post_cts.tcl, on placement estimates) and each ECO
# round (eco.tcl, on its extraction scaled to sign-off's corners). The
# stage before global routing keeps the value of the tree stage, which its
# constraints carry: global routing's estimate of the clock wires put the
# top's mean at 1.664 ns in a trial of this change (1.271 ns at the tree),
# and its shift of 0.151 ns put 196 hold buffers on the ports, where the
# tree stage read 0.046 ns and the routed top about 0.066 ns. The minimum
# delay is always set to the shift below zero, or to zero where the top's
# mean is the earlier, so that a later stage replaces an earlier value.
proc ::hold_ports_to_flat_reference {parts} {
    source /opt/signoff/sdc.tcl
    lassign [::flat_reference $parts fast] top_mean top_count flat_mean flat_count
    set delay [expr {min(0.0, $flat_mean - $top_mean)}]
    set sdc_file [file tempfile sdc_name .sdc]
    close $sdc_file
    write_sdc $sdc_name
    set channel [open $sdc_name r]
    set lines [split [read $channel] "\n"]
    close $channel
    file delete $sdc_name
    set shifted 0
    foreach line $lines {
        if {![string match "set_input_delay *" $line] || ![string match "* -min *" $line]} continue
        if {![regexp {^set_input_delay \S+ -clock \[get_clocks \{(\S+)\}\] -min -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
                  $line -> clock reference ports]} {
            error "hold_budget: unparsed minimum input delay in the written constraints: $line"
        }
        if {$clock ne "clk"} continue
        foreach port $ports {
            if {$port eq "test_mode"} continue
            set_input_delay $delay -clock clk -min -add_delay -reference_pin [get_pins $reference] [get_ports $port]
            incr shifted
        }
    }
    puts [format "hold_budget: mean clk arrival at fast %.3f ns over %d top registers, %.3f ns estimated\
                  over %d of both levels; %d input ports' minimum delays set to %.3f ns" \
              $top_mean $top_count $flat_mean $flat_count $shifted $delay]
    if {$shifted == 0} {
        error "hold_budget: no input port counts its minimum delay from clk with a reference pin"
    }
}
set ::budget_parts $budget_parts
