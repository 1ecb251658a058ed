# ==============================================================================
# pre_cts.tcl : SRAM clock pins held off the tree builder
# ==============================================================================

# The tree builder gives macro clock pins a tree of their own, balanced apart
# from the registers. The SRAM clock pins are therefore taken off their clock
# net here, and post_cts.tcl joins them to leaf nets of the register tree.
# A partition's clock pin stays a macro sink, balanced against the insertion
# delay that its timing view gives.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL"} continue
        set net [$bterm getNet]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} continue
            lappend ::sram_clock_pins [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
