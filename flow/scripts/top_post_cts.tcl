# ==============================================================================
# top_post_cts.tcl : Top clock fanout and east column skew, then repair
# ==============================================================================

set_wire_rc -clock -layer Metal4
set block [ord::get_db_block]
set fanout_limit 8

# Clock net fanout
# The builder can leave a tree net with more sinks than the kit's fanout
# limit (the pclk root drove 16). Groups of the farthest sinks move to new
# buffers on that net until it drives 8 pins at most.
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || [llength $sinks] <= $fanout_limit} continue
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set ranked {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    while {[llength $ranked] > $fanout_limit} {
        set group [lrange $ranked 0 [expr {$fanout_limit - 1}]]
        set ranked [lrange $ranked $fanout_limit end]
        set name "clock_split_$split"
        set buffer [odb::dbInst_create $block $clock_buffer $name]
        set branch [odb::dbNet_create $block "${name}_net"]
        $branch setSigType CLOCK
        set sum_x 0
        set sum_y 0
        foreach entry $group {
            lassign $entry distance iterm x y
            $iterm disconnect
            $iterm connect $branch
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        $buffer setLocation [expr {$sum_x / $fanout_limit}] [expr {$sum_y / $fanout_limit}]
        $buffer setPlacementStatus PLACED
        lappend ranked [list 0 [$buffer findITerm A] 0 0]
        incr split
    }
}
puts "post_cts: $split buffers split clock nets over $fanout_limit sinks"

# Clock of the east column
# At the top the east column's registers were clocked up to 0.73 ns before
# the registers of u_part3 that feed them, because the tree balances the
# partition pins against the views' insertion delay only coarsely. Each leaf
# net that clocks only east column registers gets buf_16 stages in front of
# its sinks, enough to bring the column's mean arrival to that of u_part3's
# registers at the slow corner.
set view [open $::env(PART_VIEWS)/rxbf_part_slow.lib]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text match insertion]} {
    utl::error FLW 501 "post_cts: no max_clock_tree_path in the partition's slow view"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set partition [get_property [get_pins u_part3/clk] arrival_max_rise]
set members [dict create]
foreach pattern {tx_out*/CLK u_coherence/*/CLK} {
    foreach pin [get_pins -quiet $pattern] {
        dict set members [get_full_name $pin] $pin
    }
}
set total 0.0
dict for {name pin} $members {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set column [expr {$total / [dict size $members]}]
set shortfall [expr {$partition + $insertion - $column}]
set stages [expr {min(10, max(0, int(round($shortfall / 0.11))))}]
puts [format "post_cts: east column at %.3f ns, u_part3 registers at %.3f ns, %d buf_16 stages" \
          $column [expr {$partition + $insertion}] $stages]

set delayed 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $stages == 0} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} continue
    set loads {}
    set others 0
    foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
        if {[dict exists $members [get_full_name $pin]]} {
            lappend loads $pin
        } else {
            incr others
        }
    }
    if {[llength $loads] == 0 || $others > 0} continue
    set current [$net getName]
    for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -buffer_cell sg13g2_buf_16 -net $current -load_pins $loads \
            -buffer_name "skew_${delayed}_$stage" -net_name "skew_net_${delayed}_$stage"
        set current "skew_net_${delayed}_$stage"
    }
    incr delayed
}
puts "post_cts: $delayed leaf nets of the east column delayed"

source $::env(RXBF_ROOT)/flow/scripts/post_cts.tcl
