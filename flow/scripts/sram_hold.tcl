# ==============================================================================
# sram_hold.tcl : Delay cells at SRAM inputs short of hold
# ==============================================================================

# The flow's hold repair left SRAM data pins up to 0.033 ns short at
# sign-off, where routing took 0.1 to 0.2 ns from their placement estimate
# and the repair could not reach them (RSZ-0064). Before global routing,
# each SRAM input below the margin gets a delay cell at the pin itself, where
# it delays that pin alone. Their setup slack is several nanoseconds.
set margin       0.30
set setup_spare  1.0
set delay_cell   sg13g2_dlygate4sd3_1
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
estimate_parasitics -placement

set count 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set hold  [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold eq "INF" || $hold >= $margin || $setup < $setup_spare} continue
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell $delay_cell -net [[$iterm getNet] getName] -load_pins $pin \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name "sram_hold_$count" -net_name "sram_hold_net_$count"
        incr count
    }
}
puts "sram_hold: $count delay cells at SRAM inputs"
detailed_placement
check_placement

source $::env(RXBF_ROOT)/flow/scripts/grt_layers.tcl
