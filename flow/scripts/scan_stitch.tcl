# ==============================================================================
# scan_stitch.tcl : Scan chains stitched by location
# ==============================================================================

# SCAN_CHAINS lists CLOCK:INDEX for each chain. A chain starts at
# scan_in[INDEX] and ends at whatever that port drove before stitching (a
# hardened block's scan_in pin at the top), or else at scan_out[INDEX].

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
set chains [dict create]
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock index
    set source [$block findBTerm "scan_in\[$index\]"]
    if {$source eq "NULL"} {
        error "scan_stitch: no port scan_in\[$index\]"
    }
    # buffer_ports has put an input buffer behind the port, so the chain
    # starts at that buffer's output.
    set source_net [$source getNet]
    set loads [$source_net getITerms]
    if {[llength $loads] == 1} {
        set load [lindex $loads 0]
        set cell [lindex [get_lib_cells -quiet [[[$load getInst] getMaster] getName]] 0]
        if {$cell ne "" && [get_property $cell is_buffer]} {
            set source_net [output_net_of [$load getInst]]
        }
    }
    set sink ""
    set kind pin
    foreach iterm [$source_net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
            set sink $iterm
        }
    }
    if {$sink eq ""} {
        set sink [$block findBTerm "scan_out\[$index\]"]
        set kind port
    }
    dict lappend chains $clock [list $index $source $source_net $sink $kind]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# Flops are shared out in order of x, each chain taking the share nearest its
# sink, then each chain is ordered nearest-neighbour from its scan_in pin.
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
        lappend ranked [list [lindex [::scan_center [lindex $end 3]] 0] $end]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set count [llength $ranked]
    set total [llength $members]

    for {set n 0} {$n < $count} {incr n} {
        lassign [lindex $ranked $n 1] index source source_net sink kind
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
        if {$kind eq "pin"} {
            $sink disconnect
        }
        foreach inst $order {
            [$inst findITerm SCD] connect $net
            set output [$inst findITerm Q]
            set net [::scan_net_of $output]
        }
        if {$kind eq "pin"} {
            $sink connect $net
        } else {
            # The last flop drives its own loads too, so scan_out gets a
            # buffer of its own.
            set old [$sink getNet]
            $sink disconnect
            set master [[ord::get_db] findMaster sg13g2_buf_2]
            set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
            set driven [odb::dbNet_create $block "scan_out_$index"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $driven
            $sink connect $driven
            lassign [::scan_center $sink] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
                foreach iterm [$old getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $old
            }
        }
        puts "scan_stitch: chain $index on $clock has [llength $order] flops"
    }
}
