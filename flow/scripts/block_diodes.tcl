# ==============================================================================
# block_diodes.tcl : Antenna diodes beside gates that partitions drive
# ==============================================================================

# The partition's abstract carries no antenna values, so the router sees no
# diffusion at its output pins and a top wire from such a pin can charge the
# gates at its far end. Each of those gates gets a diode beside it.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rxbf_part"} continue
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal]} continue
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set gate [$sink getInst]
            if {[[$gate getMaster] isBlock]} continue
            set cell [odb::dbInst_create $block $diode "block_diode_$count"]
            [$cell findITerm A] connect $net
            lassign [$gate getLocation] x y
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            incr count
        }
    }
}
puts "block_diodes: $count diodes beside gates that partitions drive"

# The law SRAMs' abstract carries no antenna values either. The stricter
# antenna deck found 24 gate shapes of their input pins over the limit in
# run T12 (ratios up to 261), so each input pin gets a diode beside it.
set sram_count 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} continue
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
        if {[[$pin getNet] getSigType] in {POWER GROUND CLOCK}} continue
        set cell [odb::dbInst_create $block $diode "sram_diode_$sram_count"]
        [$cell findITerm A] connect [$pin getNet]
        set box [$pin getBBox]
        $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]
        $cell setPlacementStatus PLACED
        incr sram_count
    }
}
puts "block_diodes: $sram_count diodes beside law SRAM inputs"

global_connect

# Slew, capacitance and fanout once more on placement parasitics, since the
# tree's timing repair can leave long nets behind.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# The repair at global route keeps its setup and electrical work, but fixes
# hold only below zero. With the 0.10 ns margin it put delay cells of 0.8 ns
# (slow corner) into the pixel path for hold misses that routing did not
# confirm, and that path missed setup by 1.57 ns (run T6).
set ::env(HOLD_SLACK_MARGIN) 0.0

# Setup is repaired here to 0.3 ns, because the estimate at global route read
# the path from u_part3's count into the coherence weighting 0.42 ns better
# than the routed extraction (runs C7 and T13: -0.025 ns at global route,
# -0.445 ns routed), and the ECO closed only part of that.
set ::env(SETUP_SLACK_MARGIN) 0.3

# Delay cells at the law SRAMs' inputs short of hold, as in the partition
source $::env(RXBF_ROOT)/flow/scripts/sram_hold.tcl

# Clock nets route on Metal4 and above, where the tree's estimate put them
# (top_pre_cts.tcl), so that the routed arrivals keep the tree's balance.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-TopMetal1
