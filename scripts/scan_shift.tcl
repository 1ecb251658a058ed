# ==============================================================================
# scan_shift.tcl : Scan chains traced through a gate-level netlist
# ==============================================================================

# Run in openroad with SCAN_NETLISTS, SCAN_TOP, SCAN_LEFS, SCAN_CHAINS (the
# CLOCK:INDEX list of the flow settings) and SCAN_OUT. At the top,
# SCAN_PART_ORDER names the partition's own trace, and each chain must pass
# through exactly that partition chain. SCAN_EDIT optionally names a script
# that damages the linked netlist after the trace, which is then written to
# SCAN_EDIT_OUT for the simulation, to show the check failing.
foreach name {SCAN_NETLISTS SCAN_TOP SCAN_LEFS SCAN_CHAINS SCAN_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL scan trace: $name is not set"
        exit 1
    }
}
foreach file [concat $::env(SCAN_LEFS) $::env(SCAN_NETLISTS)] {
    if {![file readable $file]} {
        puts "FAIL scan trace: cannot read $file"
        exit 1
    }
}

foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
}
foreach netlist $::env(SCAN_NETLISTS) {
    read_verilog $netlist
}
suppress_message ORD 2011
link_design $::env(SCAN_TOP)

set block  [ord::get_db_block]
set failed 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failed
}

# ------------------------------------------------------------------------------
# Cell kinds
# ------------------------------------------------------------------------------
proc cell_kind {master} {
    set name [$master getName]
    if {[$master findMTerm SCD] ne "NULL"} {
        return scan
    }
    if {[regexp {^sg13g2_(buf|dlygate)} $name]} {
        return buffer
    }
    if {[regexp {^sg13g2_inv_} $name]} {
        return inverter
    }
    if {[regexp {^sg13g2_(dfrbp|dfrbpq|dllr|dlhq|dlhr|dllrq|dlhrq)_} $name]} {
        return flop
    }
    return other
}

# The port that clocks a pin, through clock gates and buffers.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

# Scan inputs and scan_out ports reached from a net through buffers and
# inverters, each with the number of inversions on the way.
proc chain_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inversions
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
                lappend found [list port $bterm $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            switch [cell_kind [$inst getMaster]] {
                scan {
                    if {$pin eq "SCD"} {
                        lappend found [list flop $inst $inversions]
                    }
                }
                buffer {
                    lappend queue [list [[$inst findITerm X] getNet] $inversions]
                }
                inverter {
                    lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
                }
            }
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------
# Spare flops (spare_<g>_flop) stay off the chains by plan and are counted
# apart.
set scan_flops  [dict create]
set plain_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    switch [cell_kind [$inst getMaster]] {
        scan {
            dict set scan_flops [$inst getName] [clock_root [$inst findITerm CLK]]
        }
        flop {
            if {[regexp {(^|[/.])spare_\d+_flop$} [$inst getName]]} {
                incr spare_flops
            } else {
                incr plain_flops
            }
        }
    }
}
puts "scan trace: [dict size $scan_flops] scan flops, $plain_flops flops without scan, $spare_flops spare flops"
if {$plain_flops > 0} {
    fail "scan flops: $plain_flops flops have no scan input"
}
if {[dict size $scan_flops] == 0} {
    fail "scan flops: the netlist has none"
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
set order   [dict create]
set on_chain [dict create]
set summary {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock index
    set source [$block findBTerm "scan_in\[$index\]"]
    if {$source eq "NULL"} {
        fail "chain $index: no port scan_in\[$index\]"
        continue
    }
    set flops {}
    set inversions 0
    set net [$source getNet]
    set end ""
    while {1} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            set last [expr {[llength $flops] ? [lindex $flops end] : "scan_in\[$index\]"}]
            if {[llength $loads] == 0} {
                fail "chain $index: broken after $last, [llength $flops] flops in"
            } else {
                set names [lmap load [lrange $loads 0 2] {[lindex $load 1] getName}]
                fail "chain $index: $last drives [llength $loads] scan inputs ([join $names {, }])"
            }
            break
        }
        lassign [lindex $loads 0] kind object count
        incr inversions $count
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        set name [$object getName]
        if {[dict exists $on_chain $name]} {
            fail "chain $index: $name is already on chain [dict get $on_chain $name]"
            break
        }
        dict set on_chain $name $index
        lappend flops $name
        set net [[$object findITerm Q] getNet]
    }
    dict set order $index $flops
    if {$end eq ""} continue
    if {$end ne "scan_out\[$index\]"} {
        fail "chain $index: ends at $end"
        continue
    }
    if {[llength $flops] == 0} {
        fail "chain $index: no flop between scan_in\[$index\] and $end"
        continue
    }

    set clocks [lsort -unique [lmap name $flops {dict get $scan_flops $name}]]
    if {$clocks ne [list $clock]} {
        fail "chain $index: clocked by [join $clocks {, }], not $clock alone"
    }
    lappend summary [list $index $clock [llength $flops] [expr {$inversions % 2}]]
}

set missed [expr {[dict size $scan_flops] - [dict size $on_chain]}]
if {$missed > 0} {
    fail "scan flops: $missed are on no chain"
}

# ------------------------------------------------------------------------------
# Partition chains at the top
# ------------------------------------------------------------------------------
# Chain 4p+j must run through exactly chain j of u_part<p>, flop for flop,
# and then through the top's own flops.
set segments [dict create]
if {[info exists ::env(SCAN_PART_ORDER)] && $::env(SCAN_PART_ORDER) ne ""} {
    set part_order [dict create]
    set file [open $::env(SCAN_PART_ORDER)]
    foreach line [split [read $file] "\n"] {
        if {[llength $line] == 2} {
            dict lappend part_order [lindex $line 0] [lindex $line 1]
        }
    }
    close $file
    foreach item $summary {
        lassign $item index clock length
        set flops [dict get $order $index]
        set top_flops [lsearch -all -inline -not -regexp $flops {^u_part[0-3]/}]
        set inner [lsearch -all -inline -regexp $flops {^u_part[0-3]/}]
        if {$index >= 16} {
            if {[llength $inner] > 0} {
                fail "chain $index: passes through a partition"
            }
            dict set segments $index "[llength $top_flops] top flops"
            continue
        }
        set part  [expr {$index / 4}]
        set local [expr {$index % 4}]
        set stripped [lmap name $inner {regsub "^u_part$part/" $name ""}]
        if {[lrange $flops 0 [expr {[llength $inner] - 1}]] ne $inner} {
            fail "chain $index: top flops ahead of the partition segment"
        } elseif {![dict exists $part_order $local] || $stripped ne [dict get $part_order $local]} {
            fail "chain $index: the partition segment is not chain $local of u_part$part"
        }
        dict set segments $index \
            "u_part$part chain $local with [llength $inner] flops, then [llength $top_flops] top flops"
    }
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
set file [open $::env(SCAN_OUT) w]
foreach item $summary {
    lassign $item index clock length inverted
    puts $file "chain $index clock $clock length $length inverted $inverted"
    set detail ""
    if {[dict exists $segments $index]} {
        set detail ", [dict get $segments $index]"
    }
    puts "scan trace: chain $index on $clock, $length flops, inverted $inverted$detail"
}
close $file

set file [open [file rootname $::env(SCAN_OUT)].order w]
dict for {index flops} $order {
    foreach name $flops {
        puts $file [list $index $name]
    }
}
close $file

if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
    source $::env(SCAN_EDIT)
    write_verilog $::env(SCAN_EDIT_OUT)
}

if {$failed > 0} {
    puts "scan trace: FAIL, $failed problems"
    exit 1
}
puts "scan trace: [llength $summary] chains traced"
