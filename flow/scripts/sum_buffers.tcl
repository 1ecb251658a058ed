# ==============================================================================
# sum_buffers.tcl : Drivers of the fenced partial-sum registers
# ==============================================================================

# The sum and count registers are fenced at the east pins, so the last adder
# gate drives several hundred um of wire to each. At 6.25 ns sign-off read
# an xnor2_1 driving 89.6 fF at 1.16 ns of slew into sum_e[21] (setup
# -0.041 ns, run C27), where the flow's repair had left the gate unbuffered
# on its estimate. Each register whose driver lies farther than the limit
# gets a buf_8 beside the driver, and dont_touch keeps it from the repair.
set limit_um 150.0
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_sum/sum_e* $name] && ![string match u_sum/cnt_e* $name]} continue
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    set net [$data getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found dx dy
    lassign [$data getAvgXY] found sx sy
    set distance [expr {(abs($dx - $sx) + abs($dy - $sy)) / double($dbu)}]
    if {$distance <= $limit_um} continue
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
                    -load_pins [get_pins $name/D] \
                    -location [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]] \
                    -buffer_name "sum_buffer_$count" -net_name "sum_buffer_net_$count"]
    set_dont_touch [get_cells "sum_buffer_$count"]
    incr count
}
puts "sum_buffers: $count partial-sum registers driven through a buf_8 beside their driver"
if {$count > 0} {
    detailed_placement
}
