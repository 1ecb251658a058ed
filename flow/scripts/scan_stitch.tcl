# ==============================================================================
# scan_stitch.tcl : Scan chains stitched by location
# ==============================================================================

# SCAN_CHAINS lists CLOCK:INDEX for each chain. A chain starts at
# scan_in[INDEX] and ends at scan_out[INDEX]. At the top, where scan_in[INDEX]
# drives a hardened block's scan_in pin, that connection is kept as the RTL
# has it, and the top's own segment follows the block's scan_out pin.

set block [ord::get_db_block]

proc ::scan_net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set inst  [$iterm getInst]
        set net [odb::dbNet_create $block "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# The port that clocks a pin, through clock gates and buffers.
proc ::scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

proc ::output_net_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "scan_stitch: [$inst getName] drives no net"
}

proc ::scan_center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A flop whose data comes from a tie cell or from a register of another
# clock is a synchronizer's first stage.
proc ::scan_first_stage {inst clock} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set master [[$driver getInst] getMaster]
        if {[string match *tie* [$master getName]]} {
            return 1
        }
        set clock_pin [[$driver getInst] findITerm CLK]
        if {$clock_pin ne "NULL" && [::scan_clock_root $clock_pin] ne $clock} {
            return 1
        }
    }
    return 0
}

# Removes a buffer or tie cell left driving nothing but the old net of a
# scan_out port, and a tie cell behind such a buffer.
proc ::scan_drop_driver {net keep} {
    while {$net ne "NULL" && $net ne $keep && [llength [$net getBTerms]] == 0} {
        set iterms [$net getITerms]
        if {[llength $iterms] > 1} {
            return
        }
        if {[llength $iterms] == 0} {
            odb::dbNet_destroy $net
            return
        }
        set inst   [[lindex $iterms 0] getInst]
        set master [[$inst getMaster] getName]
        set cell   [lindex [get_lib_cells -quiet $master] 0]
        if {[string match *tie* $master]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            return
        }
        if {$cell eq "" || ![get_property $cell is_buffer]} {
            return
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------
set flops [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set clock [::scan_clock_root [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "scan_stitch: no clock port reaches [$inst getName]"
    }
    dict lappend flops $clock $inst
}

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------
# Each entry holds the chain index, the object that the segment starts at,
# the net that feeds its first flop and the scan_out port that it ends at.
set chains [dict create]
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock index
    set source [$block findBTerm "scan_in\[$index\]"]
    set sink   [$block findBTerm "scan_out\[$index\]"]
    if {$source eq "NULL" || $sink eq "NULL"} {
        error "scan_stitch: no port scan_in\[$index\] or scan_out\[$index\]"
    }
    # buffer_ports has put an input buffer behind the port, so the chain
    # starts at that buffer's output. A port that the RTL leaves unread has
    # no buffer, and gets one here.
    set source_net [$source getNet]
    if {$source_net eq "NULL"} {
        set source_net [odb::dbNet_create $block "scan_in_$index"]
        $source connect $source_net
    }
    set loads [$source_net getITerms]
    if {[llength $loads] == 1} {
        set load [lindex $loads 0]
        set cell [lindex [get_lib_cells -quiet [[[$load getInst] getMaster] getName]] 0]
        if {$cell ne "" && [get_property $cell is_buffer]} {
            set source_net [output_net_of [$load getInst]]
        }
    } elseif {[llength $loads] == 0} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "scan_in_buffer_$index"]
        set driven [odb::dbNet_create $block "scan_in_${index}_buffered"]
        [$buffer findITerm A] connect $source_net
        [$buffer findITerm X] connect $driven
        lassign [::scan_center $source] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set source_net $driven
    }
    set block_pin ""
    foreach iterm [$source_net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
            set block_pin $iterm
        }
    }
    if {$block_pin ne ""} {
        set pin [[$block_pin getMTerm] getName]
        if {![regsub {^scan_in} $pin scan_out pin]} {
            error "scan_stitch: scan_in\[$index\] drives [[$block_pin getInst] getName]/$pin"
        }
        set source [[$block_pin getInst] findITerm $pin]
        set source_net [$source getNet]
        if {$source_net eq "NULL"} {
            error "scan_stitch: [[$block_pin getInst] getName]/$pin drives no net"
        }
    }
    dict lappend chains $clock [list $index $source $source_net $sink]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# Flops are shared out in order of x, each chain taking the share nearest the
# point where its segment starts, then each chain is ordered nearest-neighbour
# from there.
dict for {clock ends} $chains {
    if {![dict exists $flops $clock]} {
        error "scan_stitch: no scan flop on clock $clock"
    }
    set members {}
    foreach inst [dict get $flops $clock] {
        lappend members [list [lindex [::scan_center $inst] 0] $inst]
    }
    set members [lsort -integer -index 0 $members]
    set ranked {}
    foreach end $ends {
        lappend ranked [list [lindex [::scan_center [lindex $end 1]] 0] $end]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set count [llength $ranked]
    set total [llength $members]

    for {set n 0} {$n < $count} {incr n} {
        lassign [lindex $ranked $n 1] index source source_net sink
        set share [lrange $members [expr {$n * $total / $count}] [expr {($n + 1) * $total / $count - 1}]]
        set left {}
        foreach member $share {
            lappend left [lindex $member 1]
        }

        lassign [::scan_center $source] x y
        set order {}
        while {[llength $left]} {
            set best 0
            set best_distance -1
            set position 0
            foreach inst $left {
                lassign [::scan_center $inst] fx fy
                set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $position
                    set best_distance $distance
                }
                incr position
            }
            set inst [lindex $left $best]
            lappend order $inst
            set left [lreplace $left $best $best]
            lassign [::scan_center $inst] x y
        }

        # Never end on a synchronizer's first stage.
        set last [expr {[llength $order] - 1}]
        for {set tail $last} {$tail >= 0 && [::scan_first_stage [lindex $order $tail] $clock]} {incr tail -1} {}
        if {$tail < 0} {
            error "scan_stitch: chain $index has only synchronizer first stages"
        }
        if {$tail != $last} {
            set keep  [lindex $order $tail]
            set order [linsert [lreplace $order $tail $tail] end $keep]
        }

        set net $source_net
        foreach inst $order {
            [$inst findITerm SCD] connect $net
            set output [$inst findITerm Q]
            set net [::scan_net_of $output]
        }

        # The last flop drives its own loads too, so scan_out gets a buffer
        # of its own. An output buffer that drove the port before goes. The
        # buffer sits beside the flop, so that the wire to the port loads
        # the buffer and not the flop's own net: in run T23 the west column
        # flop ending a chain drove 1.2 mm to scan_out and slowed its sample
        # bit into u_part0 past the crossing budget.
        set old [$sink getNet]
        $sink disconnect
        set master [[ord::get_db] findMaster sg13g2_buf_2]
        set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
        set driven [odb::dbNet_create $block "scan_out_$index"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $driven
        $sink connect $driven
        lassign [::scan_center [lindex $order end]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        ::scan_drop_driver $old $source_net
        puts "scan_stitch: chain $index on $clock has [llength $order] flops"
    }
}
