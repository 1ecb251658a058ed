# ==============================================================================
# port_buffers.tcl : Feedthrough buffers and input antenna diodes
# ==============================================================================

# buffer_ports leaves nets that join two ports alone, so each feedthrough
# gets a buffer behind its input port and another ahead of its output port.
# The first drives the whole width of the partition, about 280 fF, and a
# buf_4 there left the crossing 5 ps over its budget at sign-off.
# Every input port also gets an antenna diode, because the top's wires reach
# the gates inside through the abstract, which carries no antenna values.
set block   [ord::get_db_block]
set db      [ord::get_db]
set driver  [$db findMaster sg13g2_buf_8]
set buffer  [$db findMaster sg13g2_buf_4]
set diode   [$db findMaster sg13g2_antennanp]

proc ::port_center {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::port_cell {master name net_in net_out location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $net_in
    if {$net_out ne ""} {
        [$inst findITerm X] connect $net_out
    }
    lassign $location x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# ------------------------------------------------------------------------------
# Feedthroughs
# ------------------------------------------------------------------------------
set feedthroughs 0
foreach net [$block getNets] {
    if {[llength [$net getITerms]] != 0} continue
    set inputs  {}
    set outputs {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend inputs $bterm
        } elseif {[$bterm getIoType] eq "OUTPUT"} {
            lappend outputs $bterm
        }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} continue

    set source [lindex $inputs 0]
    set sink   [lindex $outputs 0]
    set name   [$net getName]
    $sink disconnect
    set middle [odb::dbNet_create $block "${name}_through"]
    set driven [odb::dbNet_create $block "${name}_east"]
    $sink connect $driven
    ::port_cell $driver "through_in_$feedthroughs"  $net    $middle [::port_center $source]
    ::port_cell $buffer "through_out_$feedthroughs" $middle $driven [::port_center $sink]
    incr feedthroughs
}
puts "port_buffers: $feedthroughs feedthroughs buffered"

# ------------------------------------------------------------------------------
# Partial-sum inputs
# ------------------------------------------------------------------------------
# The placer put the input buffers of sum_w and cnt_w beside the adder, 530 to
# 630 um east of their pins (run C28). That wire then counts against the west
# neighbour's output, and the port budget table read 1.64 to 1.89 ns outside
# against the 1.406 ns budget. A buf_8 at each pin takes the wire instead.
set sum_driver [$db findMaster sg13g2_buf_8]
set sum_inputs 0
foreach bterm [$block getBTerms] {
    if {![regexp {^(sum_w|cnt_w)\[} [$bterm getName]]} continue
    set net [$bterm getNet]
    set iterms [$net getITerms]
    set master [expr {[llength $iterms] == 1 ? [[[lindex $iterms 0] getInst] getMaster] : "NULL"}]
    if {$master eq "NULL" || ![string match sg13g2_buf_* [$master getName]]} {
        error "port_buffers: [$bterm getName] does not drive exactly one input buffer"
    }
    set inst [[lindex $iterms 0] getInst]
    $inst swapMaster $sum_driver
    lassign [::port_center $bterm] x y
    $inst setLocation $x $y
    incr sum_inputs
}
if {[$block findBTerm {sum_w[0]}] ne "NULL" && $sum_inputs != 29} {
    error "port_buffers: $sum_inputs partial-sum input buffers, expected 29"
}
puts "port_buffers: $sum_inputs partial-sum input buffers at their pins"

# ------------------------------------------------------------------------------
# Input diodes
# ------------------------------------------------------------------------------
# Clock ports get theirs after the tree is built (post_cts.tcl), because the
# tree builder's latency balancing stops on a diode in the clock net.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    ::port_cell $diode "port_diode_$diodes" $net "" [::port_center $bterm]
    incr diodes
}
puts "port_buffers: $diodes input diodes"
