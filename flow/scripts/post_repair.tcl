# ==============================================================================
# post_repair.tcl : Buffer chains removed after timing repair
# ==============================================================================

# repair_timing can string dozens of rebuffer cells along one path and then
# fail on it, so every rebuffer fed by another rebuffer alone is removed. The
# list is never empty when passed, because remove_buffers with no argument
# strips every buffer of the design.
set block [ord::get_db_block]
set chained {}
foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match *rebuffer* [[$other getInst] getName]]} {
                lappend chained [$inst getName]
            }
        }
    }
}
puts "post_repair: [llength $chained] chained rebuffer cells"
if {[llength $chained]} {
    remove_buffers {*}$chained
    detailed_placement
    estimate_parasitics -placement
    report_worst_slack -max
    report_tns
}

global_connect
