# ==============================================================================
# bus_plan.tcl : Length, layers, repeaters and slack of each bus
# ==============================================================================

# Run in openroad from the project root on a routed database (BUS_DB), first
# the partition's and then the top's. On the partition it measures the
# feedthrough and port nets of each bus and writes them to BUS_PART_DATA. On
# the top it adds the top nets, reads BUS_PART_DATA and the bus files of the
# four flat timing sessions (BUS_SLACK), and writes the table to BUS_OUT.
# BUS_EDIT optionally names a script that damages the loaded database first.
source [file join [file dirname [info script]] buses.tcl]
set failed 0

proc check {ok what detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $what: $detail"
    if {!$ok} {
        incr ::failed
    }
}

proc finish {} {
    puts "bus_plan: [expr {$::failed ? "$::failed FAILED" : "all passed"}]"
    exit [expr {$::failed ? 1 : 0}]
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        check 0 inputs "$name is not set"
        finish
    }
    return $::env($name)
}

set database [setting BUS_DB]
set part_data [setting BUS_PART_DATA]
if {![file exists $database]} {
    check 0 inputs "$database is missing"
    finish
}
read_db $database
if {[info exists ::env(BUS_EDIT)] && $::env(BUS_EDIT) ne ""} {
    source $::env(BUS_EDIT)
}
set block  [ord::get_db_block]
set design [$block getName]
set dbu    [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Nets of a bus
# ------------------------------------------------------------------------------
proc is_repeater {master} {
    if {[$master isBlock]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } else {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

# Bus indices in the patterns are literal brackets.
proc glob_pattern {pattern} {
    return [string map {[ \\[ ] \\]} $pattern]
}

# The nets on the named ports and instance pins, and the nets beyond every
# repeater on them, in both directions
proc bus_nets {ports pins instances} {
    set block [ord::get_db_block]
    set queue {}
    set unmatched {}
    foreach pattern $ports {
        set found 0
        foreach bterm [$block getBTerms] {
            if {[string match [glob_pattern $pattern] [$bterm getName]] && [$bterm getNet] ne "NULL"} {
                lappend queue [$bterm getNet]
                incr found
            }
        }
        if {!$found} {
            lappend unmatched $pattern
        }
    }
    foreach name $instances {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend unmatched $name
            continue
        }
        foreach pattern $pins {
            set found 0
            foreach iterm [$inst getITerms] {
                if {![string match [glob_pattern $pattern] [[$iterm getMTerm] getName]]} continue
                incr found
                if {[$iterm getNet] ne "NULL"} {
                    lappend queue [$iterm getNet]
                }
            }
            if {!$found} {
                lappend unmatched $name/$pattern
            }
        }
    }
    set nets [dict create]
    set repeaters [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![is_repeater [$inst getMaster]]} continue
            dict set repeaters [$inst getName] 1
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {[$other getSigType] in {POWER GROUND} || $next eq "NULL"} continue
                if {![dict exists $nets [$next getName]]} {
                    lappend queue $next
                }
            }
        }
    }
    return [list $nets [dict size $repeaters] $unmatched]
}

proc terminal_xy {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Longest Manhattan distance from a net's driver to one of its sinks, in um
proc net_span {net} {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend sinks $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver $bterm
        } else {
            lappend sinks $bterm
        }
    }
    if {$driver eq "" || [llength $sinks] == 0} {
        return 0.0
    }
    lassign [terminal_xy $driver] x0 y0
    set span 0
    foreach sink $sinks {
        lassign [terminal_xy $sink] x y
        set span [expr {max($span, abs($x - $x0) + abs($y - $y0))}]
    }
    return [expr {$span / double($::dbu)}]
}

# Routed length of every net, in um, from the detailed routes. The timer
# names a net without the escapes that the database keeps before brackets.
proc routed_lengths {names} {
    set file [file join [file dirname $::env(BUS_PART_DATA)] wire_length.csv]
    file delete $file
    set timer_names {}
    foreach name $names {
        lappend timer_names [string map {\\[ [ \\] ]} $name]
    }
    report_wire_length -net $timer_names -detailed_route -verbose -file $file
    set lengths [dict create]
    set channel [open $file]
    set header [split [string trim [gets $channel]]]
    while {[gets $channel line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        if {[lindex $fields 0] ne "drt:"} continue
        set row [dict create]
        foreach key $header value $fields {
            dict set row $key $value
        }
        dict set lengths [dict get $row net] $row
        dict set lengths [string map {\\[ [ \\] ]} [dict get $row net]] $row
    }
    close $channel
    return $lengths
}

# Length, span, layers and repeaters of one set of nets
proc measure_nets {title nets repeaters} {
    set names [dict keys $nets]
    set lengths [routed_lengths $names]
    set total 0.0
    set longest 0.0
    set span 0.0
    set unrouted {}
    set layers [dict create]
    foreach name $names {
        set span [expr {max($span, [net_span [dict get $nets $name]])}]
        set key [string map {\\[ [ \\] ]} $name]
        if {![dict exists $lengths $key] || [dict get $lengths $key total_wl] <= 0.0} {
            lappend unrouted $name
            continue
        }
        set row [dict get $lengths $key]
        set total [expr {$total + [dict get $row total_wl]}]
        set longest [expr {max($longest, [dict get $row total_wl])}]
        dict for {key value} $row {
            if {[regexp {^(.+)_wl$} $key -> layer] && $layer ne "total" && $value > 0.0} {
                dict set layers $layer [expr {([dict exists $layers $layer] ? [dict get $layers $layer] : 0.0) + $value}]
            }
        }
    }
    check [expr {[llength $unrouted] == 0}] "$title routes" \
        "[llength $names] nets, [llength $unrouted] without a routed wire [lrange $unrouted 0 4]"

    # Layers that carry at least 1% of the length, most used first
    set shares {}
    dict for {layer value} $layers {
        if {$total > 0.0 && $value >= 0.01 * $total} {
            lappend shares [list $layer [expr {100.0 * $value / $total}]]
        }
    }
    set used {}
    foreach share [lsort -real -decreasing -index 1 $shares] {
        lappend used [format "%s %.0f%%" {*}$share]
    }
    puts [format "%s: %d nets, %.1f um routed, longest %.1f um, span %.1f um, %d repeaters, %s" \
        $title [llength $names] $total $longest $span $repeaters [join $used ", "]]
    return [dict create nets [llength $names] length $total longest $longest span $span \
        repeaters $repeaters layers [join $used ", "]]
}

# ------------------------------------------------------------------------------
# Partition nets
# ------------------------------------------------------------------------------
if {$design eq "rxbf_part"} {
    set channel [open $part_data w]
    puts $channel "# bus_plan partition nets from $database"
    dict for {bus spec} $::buses {
        if {[llength [dict get $spec pins]] == 0} continue
        lassign [bus_nets [dict get $spec pins] {} {}] nets repeaters unmatched
        check [expr {[llength $unmatched] == 0}] "bus $bus ports" \
            [expr {[llength $unmatched] ? "nothing matches $unmatched" : "[llength [dict get $spec pins]] patterns matched"}]
        if {[dict size $nets] == 0} continue
        puts $channel [list $bus [measure_nets "bus $bus in the partition" $nets $repeaters]]
    }
    close $channel
    if {$failed} {
        file delete $part_data
    } else {
        puts "bus_plan: partition nets in $part_data"
    }
    finish
}
if {$design ne "rxbf_top"} {
    check 0 design "$design is neither rxbf_part nor rxbf_top"
    finish
}

# ------------------------------------------------------------------------------
# Top nets
# ------------------------------------------------------------------------------
set inside [dict create]
set part_database "an unnamed database"
if {![file exists $part_data]} {
    check 0 inputs "$part_data is missing, run bus_plan.tcl on the partition first"
} else {
    set channel [open $part_data]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^# bus_plan partition nets from (\S+)} $line -> part_database]} continue
        if {$line eq "" || [string index $line 0] eq "#"} continue
        dict set inside [lindex $line 0] [lindex $line 1]
    }
    close $channel
}

set instances {u_part0 u_part1 u_part2 u_part3}
set top [dict create]
dict for {bus spec} $::buses {
    lassign [bus_nets [dict get $spec ports] [dict get $spec pins] \
        [expr {[llength [dict get $spec pins]] ? $instances : {}}]] nets repeaters unmatched
    check [expr {[llength $unmatched] == 0}] "bus $bus ports and pins" \
        [expr {[llength $unmatched] ? "nothing matches $unmatched" : "every pattern matched"}]
    if {[dict size $nets] == 0} continue
    dict set top $bus [measure_nets "bus $bus at the top" $nets $repeaters]
}

# ------------------------------------------------------------------------------
# Flat slack and stations
# ------------------------------------------------------------------------------
set slack [dict create]
set stations [dict create]
set sessions {}
foreach file [setting BUS_SLACK] {
    if {![file exists $file]} {
        check 0 "flat timing" "$file is missing"
        continue
    }
    set channel [open $file]
    set header [gets $channel]
    if {![regexp {^# flat_timing (\S+) (\S+) (\S+), (.*)$} $header -> mode corner type notes]} {
        check 0 "flat timing" "$file has no header"
        close $channel
        continue
    }
    lappend sessions "$mode $corner ($notes)"
    while {[gets $channel line] >= 0} {
        switch [lindex $line 0] {
            slack {
                dict set slack [lindex $line 1] $type $mode [lindex $line 2]
            }
            stations {
                dict set stations [lindex $line 1] [lindex $line 2] [lindex $line 3]
            }
        }
    }
    close $channel
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
proc cell {dictionary args} {
    if {[dict exists $dictionary {*}$args]} {
        return [dict get $dictionary {*}$args]
    }
    return ""
}

proc station_text {legs} {
    set counts {}
    dict for {leg levels} $legs {
        lappend counts [llength $levels]
    }
    if {[dict size $legs] == 1} {
        set levels [lindex [dict values $legs] 0]
        return "[llength $levels] ([join $levels ", "])"
    }
    if {[llength [lsort -unique $counts]] == 1} {
        return "[lindex $counts 0] on each of [dict size $legs] legs"
    }
    set text {}
    dict for {leg levels} $legs {
        lappend text "[llength $levels] $leg"
    }
    return [join $text ", "]
}

# Paths in the table are given from the project root.
proc project_path {path} {
    set root "[pwd]/"
    if {[string first $root $path] == 0} {
        return [string range $path [string length $root] end]
    }
    return $path
}

proc paragraph {channel text} {
    set line ""
    foreach word $text {
        if {$line ne "" && [string length "$line $word"] > 78} {
            puts $channel $line
            set line $word
        } elseif {$line eq ""} {
            set line $word
        } else {
            append line " $word"
        }
    }
    puts $channel $line
    puts $channel ""
}

set rows {}
dict for {bus spec} $::buses {
    set here [cell $top $bus]
    set part [cell $inside $bus]
    set complete 1
    foreach {type mode} {setup func hold func setup shift hold shift} {
        if {[cell $slack $bus $type $mode] eq ""} {
            set complete 0
        }
    }
    check [expr {$here ne "" && $complete && [dict exists $stations $bus]}] "bus $bus figures" \
        [expr {$complete ? "top nets, slack and stations found" : "slack missing from the flat timing files"}]
    if {$here eq ""} continue

    set length [format "%.2f" [expr {[dict get $here length] / 1000.0}]]
    set longest [dict get $here longest]
    set repeaters "[dict get $here repeaters] top"
    set nets [dict get $here nets]
    if {$part ne ""} {
        append length [format " + 4 x %.2f" [expr {[dict get $part length] / 1000.0}]]
        set longest [expr {max($longest, [dict get $part longest])}]
        append repeaters ", [dict get $part repeaters] in each partition"
        append nets " + 4 x [dict get $part nets]"
    }
    set span [expr {max([dict get $here span], $part eq "" ? 0.0 : [dict get $part span])}]
    set layers [dict get $here layers]
    set part_layers [expr {$part eq "" ? "" : [dict get $part layers]}]
    set timing {}
    foreach type {setup hold} {
        set values {}
        foreach mode {func shift} {
            set value [cell $slack $bus $type $mode]
            lappend values [expr {$value eq "" ? "none" : $value}]
        }
        lappend timing [join $values " / "]
    }
    lappend rows [list [dict get $spec title] $nets $length [format "%.0f" $longest] [format "%.0f" $span] \
        $layers $part_layers $repeaters [station_text [cell $stations $bus]] {*}$timing]
}

set heads {Bus Nets "Length, mm" "Longest net, um" "Span, um" "Layers, top" "Layers, partition" Repeaters Stations
           "Setup slack, ns (func / shift)" "Hold slack, ns (func / shift)"}
set widths {}
foreach head $heads {
    lappend widths [string length $head]
}
foreach row $rows {
    set index 0
    foreach value $row {
        lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
        incr index
    }
}
proc table_line {values widths} {
    set text {}
    foreach value $values width $widths {
        lappend text [format "%-*s" $width $value]
    }
    return "   [string trimright [join $text "  "]]"
}
set rule {}
foreach width $widths {
    lappend rule [string repeat "=" $width]
}

# A table with missing figures would read as measured, so none is written.
set out [setting BUS_OUT]
file delete $out
if {$failed} {
    finish
}
file mkdir [file dirname $out]
set channel [open $out w]
puts $channel ".. [string repeat = 74]"
puts $channel ".. bus_plan.rst : Bus lengths, stations and flat slack"
puts $channel ".. [string repeat = 74]"
puts $channel ""
puts $channel ".. Generated by scripts/bus_plan.tcl, not for editing."
puts $channel ""
puts $channel "===================="
puts $channel "Margay-RXBF Bus Plan"
puts $channel "===================="
puts $channel ""
puts $channel "1 Buses"
puts $channel "======="
puts $channel ""
paragraph $channel "Each top-level bus is listed below with its routed nets at the top and\
    inside each partition, its register stations and its worst slack in flat timing\
    across both levels. A bus takes the nets on its ports and partition pins and\
    the nets beyond every buffer or inverter on them. Lengths and layers come from\
    the detailed routes, and layers that carry less than 1% of a bus are left out.\
    The span is the longest driver-to-sink Manhattan distance of one net. A station\
    is a register on the way, counted along one bit of each leg. Setup slack is\
    taken at the slow corner and hold slack at the fast corner."
puts $channel ".. table:: Top-level buses"
puts $channel ""
puts $channel [table_line $rule $widths]
puts $channel [table_line $heads $widths]
puts $channel [table_line $rule $widths]
foreach row $rows {
    puts $channel [table_line $row $widths]
}
puts $channel [table_line $rule $widths]
puts $channel ""
puts $channel "2 Sources"
puts $channel "========="
puts $channel ""
paragraph $channel "The top nets come from [project_path $database] and the partition nets\
    from [project_path $part_database]. The flat timing sessions are listed below."
foreach session $sessions {
    puts $channel "- $session"
}
puts $channel ""
close $channel
puts "bus_plan: table in $out"
finish
