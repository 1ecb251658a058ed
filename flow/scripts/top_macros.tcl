# ==============================================================================
# top_macros.tcl : Partitions in a row, law SRAMs in the strip
# ==============================================================================

source $::env(RXBF_ROOT)/flow/scripts/top_layout.tcl

set layout [::top_layout]
set block  [ord::get_db_block]

# Partitions stand upright west to east. The law SRAMs lie along the south
# edge mirrored (MX), pins facing north, beam 0's pair in the west half.
set placed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master eq "rxbf_part" && [regexp {u_part([0-3])$} $name -> index]} {
        set key u_part$index
        set orientation R0
    } elseif {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist" && [regexp {u_law_sram([0-3])} $name -> index]} {
        set key u_law_sram$index
        set orientation MX
    } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
        error "top_macros: no place for block $name ($master)"
    } else {
        continue
    }
    place_macro -macro_name $name -location [dict get $layout $key] -orientation $orientation -exact
    incr placed
}
if {$placed != 8} {
    error "top_macros: placed $placed blocks, expected 4 partitions and 4 law SRAMs"
}
