# ==============================================================================
# sum_outputs.tcl : Buffers at the last partition's partial-sum outputs
# ==============================================================================

# The sum and count outputs of u_part0 to u_part2 each drive a channel's
# wire and one buf_8 at the next partition's pin, while those of u_part3
# drove the coherence weighting across the east column, and the port budget
# table read them 0.080 ns late inside at the slow corner (run T48), against
# +0.55 ns at the other positions. Each gets a buf_8 just outside its pin, so
# that all four positions see the same load. The net from the pin to the
# buffer is kept from the repair, which may still size the buffer and add
# hold delay behind it. With the buffer itself kept, hold repair at placement
# stopped on the pin with RSZ-3009.
set block      [ord::get_db_block]
set sum_driver [[ord::get_db] findMaster sg13g2_buf_8]
set last_part  [$block findInst u_part3]
if {$last_part eq "NULL"} {
    error "sum_outputs: the top has no u_part3"
}
set microns   [$block getDbUnitsPerMicron]
set part_east [[$last_part getBBox] xMax]

set sum_outputs 0
foreach iterm [$last_part getITerms] {
    if {![regexp {^(sum_e|cnt_e)\[} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    foreach other [$net getITerms] {
        if {$other ne $iterm && [$other isInputSignal]} {
            lappend sinks $other
        }
    }
    if {[llength $sinks] == 0 || [llength [$net getBTerms]] != 0} {
        error "sum_outputs: u_part3/[[$iterm getMTerm] getName] drives no cell or a port"
    }

    set driven [odb::dbNet_create $block "u_part3_sum_out_$sum_outputs"]
    foreach sink $sinks {
        $sink disconnect
        $sink connect $driven
    }
    set box [$iterm getBBox]
    ::port_cell $sum_driver "u_part3_sum_buffer_$sum_outputs" $net $driven \
        [list [expr {$part_east + 2 * $microns}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    $net setDoNotTouch 1
    incr sum_outputs
}
if {$sum_outputs == 0} {
    error "sum_outputs: no partial-sum output of u_part3 drives a net"
}
puts "sum_outputs: $sum_outputs partial-sum outputs of u_part3 buffered beside their pins"
