# ==============================================================================
# top_post_cts.tcl : Top clock fanout and east column skew, then repair
# ==============================================================================

set_wire_rc -clock -layer Metal4
set block [ord::get_db_block]
set fanout_limit 8
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]

# Registers on branch nets
# The builder leaves a few registers on branch nets among the leaf buffers.
# In run T9 tx_out[66] hung on such a net 560 um from its driver and saw a
# clock slew of 241 ps at the typical corner. Each such register moves to
# the nearest leaf net of its own tree that has room for it, within 200 um.
proc ::tree_of {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[regexp {^clkbuf_(?:leaf_)?[0-9_]+_(.+)$} [$driver getName] -> tree]} {
            return $tree
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set clock_leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> tree]} continue
    set net [[$inst findITerm X] getNet]
    set box [$inst getBBox]
    lappend clock_leaves [list $tree $net [expr {([$box xMin] + [$box xMax]) / 2}] \
                        [expr {([$box yMin] + [$box yMax]) / 2}] [llength [$net getITerms]]]
}
set moved 0
set leaf_reach 200000
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set branches 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkbuf_* [$inst getName]]} {
            incr branches
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] findMTerm D] ne "NULL"} {
            lappend registers $iterm
        }
    }
    if {$branches == 0 || [llength $registers] == 0} continue
    set tree [::tree_of $net]
    foreach iterm $registers {
        lassign [$iterm getAvgXY] found x y
        set best -1
        set best_distance 0
        set index 0
        foreach leaf $clock_leaves {
            lassign $leaf leaf_tree leaf_net leaf_x leaf_y pins
            # a leaf net holds its driver and at most 8 sinks
            if {$leaf_tree eq $tree && $pins <= 8} {
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$best < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            incr index
        }
        # A register with no leaf within reach stays, and the far-sink step
        # below gives it a buffer if it stands far from its driver.
        if {$best < 0 || $best_distance > $leaf_reach} {
            puts [format "post_cts: %s stays on branch net %s, no leaf with room within %.0f um" \
                      [[$iterm getInst] getName] [$net getName] [expr {$leaf_reach / 1000.0}]]
            continue
        }
        set leaf [lindex $clock_leaves $best]
        $iterm disconnect
        $iterm connect [lindex $leaf 1]
        lset clock_leaves $best 4 [expr {[lindex $leaf 4] + 1}]
        puts [format "post_cts: %s from branch net %s to %s, %.1f um from its driver" \
                  [[$iterm getInst] getName] [$net getName] [[lindex $leaf 1] getName] \
                  [expr {$best_distance / 1000.0}]]
        incr moved
    }
}
puts "post_cts: $moved registers moved from branch nets to leaf nets"

# West column trunk
# In run T11 the builder reached the west column through branch buffers
# 3 mm to the east, and the column's registers were clocked 0.5 ns after
# every other register (port register skew 0.62 ns against 0.5 ns). The
# column's leaf buffers are therefore driven from a trunk of their own,
# buf_16 stages every 300 um from the register tree's root buffer straight
# to the column. The buffers that fed the column before are removed once
# they drive nothing.
proc ::clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set west_pins [dict create]
foreach inst [$block getInsts] {
    if {![string match west_samples* [$inst getName]] && ![string match tx_west* [$inst getName]] &&
        ![string match sample_valid* [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
        dict set west_pins [$inst getName] $clock_pin
    }
}
set west_leaves {}
set west_feeds [dict create]
dict for {name clock_pin} $west_pins {
    set net [$clock_pin getNet]
    set leaf [::clock_driver $net]
    if {$leaf eq "" || [lsearch -exact $west_leaves $leaf] >= 0} continue
    set only_west 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![dict exists $west_pins [[$iterm getInst] getName]]} {
            set only_west 0
        }
    }
    if {!$only_west || [$leaf findITerm A] eq "NULL"} continue
    lappend west_leaves $leaf
    dict set west_feeds [[[$leaf findITerm A] getNet] getName] 1
}
set tree [::tree_of [[[lindex $west_leaves 0] findITerm A] getNet]]
set root [$block findInst "clkbuf_0_$tree"]
if {[llength $west_leaves] == 0 || $root eq "NULL"} {
    utl::error FLW 503 "post_cts: no west column leaves or no root buffer clkbuf_0_$tree"
}

# trunk stages, first along x at the root's height, then along y
set sum_x 0
set sum_y 0
foreach leaf $west_leaves {
    lassign [$leaf getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set end_x [expr {$sum_x / [llength $west_leaves]}]
set end_y [expr {$sum_y / [llength $west_leaves]}]
lassign [$root getLocation] root_x root_y
set length [expr {abs($root_x - $end_x) + abs($root_y - $end_y)}]
set stages [expr {max(1, int(ceil($length / 300000.0)))}]
set net [[$root findITerm X] getNet]
for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    set run [expr {abs($root_x - $end_x)}]
    if {$along <= $run} {
        set x [expr {$root_x + ($end_x < $root_x ? -1 : 1) * $along}]
        set y $root_y
    } else {
        set x $end_x
        set y [expr {$root_y + ($end_y < $root_y ? -1 : 1) * ($along - $run)}]
    }
    set buffer [odb::dbInst_create $block $clock_buffer "west_trunk_$stage"]
    set next [odb::dbNet_create $block "west_trunk_net_$stage"]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set net $next
}

# leaf groups of at most 8 on the trunk's end
set groups [expr {int(ceil([llength $west_leaves] / 8.0))}]
set ranked [lsort -integer -index 1 [lmap leaf $west_leaves {list $leaf [lindex [$leaf getLocation] 1]}]]
for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ranked [expr {$group * [llength $ranked] / $groups}] \
                     [expr {($group + 1) * [llength $ranked] / $groups - 1}]]
    set branch $net
    if {$groups > 1} {
        set buffer [odb::dbInst_create $block $clock_buffer "west_group_$group"]
        set branch [odb::dbNet_create $block "west_group_net_$group"]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        set sum_y 0
        foreach member $members {
            incr sum_y [lindex $member 1]
        }
        $buffer setLocation $end_x [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
    }
    foreach member $members {
        set input [[lindex $member 0] findITerm A]
        $input disconnect
        $input connect $branch
    }
}

# buffers that fed the column and now drive nothing
set removed 0
set pending [dict keys $west_feeds]
while {[llength $pending]} {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set feed [$block findNet $name]
    if {$feed eq "NULL" || [llength [$feed getITerms]] != 1} continue
    set driver [::clock_driver $feed]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} continue
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $feed
    incr removed
    if {$upstream ne "NULL"} {
        lappend pending [$upstream getName]
    }
}
puts [format "post_cts: west column trunk of %d stages over %.0f um, %d leaves in %d groups, %d feed buffers removed" \
          $stages [expr {$length / 1000.0}] [llength $west_leaves] $groups $removed]

# The column is aimed at the mean arrival at the partitions' registers
# (pin arrival and the view's insertion delay), which take the column's
# data and hold most of the block's registers. A column that is late taps
# the trunk earlier in the register root's delay chain, one that is early
# gets delay stages at the trunk's end.
set view [open $::env(PART_VIEWS)/rxbf_part_slow.lib]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text match insertion]} {
    utl::error FLW 501 "post_cts: no max_clock_tree_path in the partition's slow view"
}
proc ::west_mean {pins} {
    set total 0.0
    dict for {name clock_pin} $pins {
        set total [expr {$total + [get_property [get_pins $name/CLK] arrival_max_rise]}]
    }
    return [expr {$total / [dict size $pins]}]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target 0.0
for {set p 0} {$p < 4} {incr p} {
    set target [expr {$target + ([get_property [get_pins u_part$p/clk] arrival_max_rise] + $insertion) / 4.0}]
}
set west_mean [::west_mean $west_pins]

# the root and the single-load buffers ahead of it
set chain [list $root]
while {1} {
    set upstream [[[lindex $chain end] findITerm A] getNet]
    set driver [::clock_driver $upstream]
    if {$upstream eq "NULL" || [llength [$upstream getITerms]] != 2 ||
        $driver eq "" || [$driver findITerm A] eq "NULL"} break
    lappend chain $driver
}
set first [[$block findInst west_trunk_1] findITerm A]
set skipped 0
while {$west_mean - $target > 0.055 && $skipped < [llength $chain]} {
    $first disconnect
    $first connect [[[lindex $chain $skipped] findITerm A] getNet]
    incr skipped
    estimate_parasitics -placement
    set west_mean [::west_mean $west_pins]
}
set delays [expr {min(12, max(0, int(round(($target - $west_mean) / 0.11))))}]
puts [format "post_cts: west column at %.3f ns, partition registers at %.3f ns, trunk tapped %d stages early, %d buf_16 stages" \
          $west_mean $target $skipped $delays]
set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
set current [$net getName]
for {set stage 0} {$stage < $delays} {incr stage} {
    insert_buffer -buffer_cell sg13g2_buf_16 -net $current -load_pins $loads \
        -buffer_name "west_delay_$stage" -net_name "west_delay_net_$stage"
    set current [get_full_name [get_nets -of_objects [lindex $loads 0]]]
}

# Far clock sinks
# The builder balances the few sinks of the macro tree (partition clock
# pins, the law sequencer's word clock gates) with delay buffers, and left
# leaf drivers up to 1.2 mm from their sinks in run T9, where those pins saw
# clock slews of 200 to 280 ps. Each sink farther than 400 um from its
# driver gets a buf_16 of its own beside it. SRAM clock pins are left out,
# because post_cts.tcl moves them to nearby leaves anyway.
set reach 400000
set far 0
estimate_parasitics -placement
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match RM_IHPSG13_* $master] || [string match clkbuf_* [$inst getName]]} continue
        set cell [lindex [get_lib_cells -quiet $master] 0]
        if {$cell ne "" && [get_property $cell is_buffer]} continue
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        # insert_buffer appends a number to the names that it is given
        set made [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pin \
                      -buffer_name "clock_near_$far" -net_name "clock_near_net_$far"]
        set buffer [sta::sta_to_db_inst $made]
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        puts [format "post_cts: %s/%s %.0f um from its driver, buffered beside it" \
                  [$inst getName] [[$iterm getMTerm] getName] \
                  [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]]
        incr far
    }
}
puts "post_cts: $far far clock sinks buffered"

# Clock net fanout
# The builder can leave a tree net with more sinks than the kit's fanout
# limit (the pclk root drove 16). Groups of the farthest sinks move to new
# buffers on that net until it drives 8 pins at most.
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
