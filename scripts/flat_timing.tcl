# ==============================================================================
# flat_timing.tcl : Flat timing of the top and its partitions
# ==============================================================================

# Run in sta from the project root, once for each mode and corner, with the
# FLAT_ settings that scripts/sta_checks.mk passes. FLAT_PART_SPEF is read into
# every instance of rxbf_part, and FLAT_PARASITICS=estimate admits the
# estimated parasitics of a placed top. The SDC files set variables of their
# own (mode, delay), so the settings are kept in the array flat.
set flat(part_module) rxbf_part
set failed 0

proc check {ok what detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $what: $detail"
    if {!$ok} {
        incr ::failed
    }
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc summary {text} {
    puts "flat_timing $::flat(mode) $::flat(corner) $::flat(check_type): $text[expr {$::failed ? ": FAIL" : ": PASS"}]"
    exit [expr {$::failed ? 1 : 0}]
}

set flat(design)      [setting FLAT_DESIGN]
set flat(netlists)    [setting FLAT_NETLISTS]
set flat(libs)        [setting FLAT_LIBS]
set flat(corner)      [setting FLAT_CORNER]
set flat(mode)        [setting FLAT_MODE]
set flat(sdc_files)   [setting FLAT_SDC]
set flat(spef)        [setting FLAT_SPEF]
set flat(part_spef)   [setting FLAT_PART_SPEF]
set flat(parasitics)  [setting FLAT_PARASITICS extracted]
set flat(out)         [setting FLAT_OUT build/stachecks]
set flat(check_type)  [expr {$flat(corner) eq "fast" ? "hold" : "setup"}]
set flat(delay)       [expr {$flat(corner) eq "fast" ? "min" : "max"}]
file mkdir $flat(out)

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set problems {}
foreach {name value} [list FLAT_DESIGN $flat(design) FLAT_NETLISTS $flat(netlists) FLAT_LIBS $flat(libs) \
                          FLAT_SDC $flat(sdc_files) FLAT_SPEF $flat(spef)] {
    if {$value eq ""} {
        lappend problems "$name is not set"
    }
}
if {$flat(corner) ni {slow fast}} {
    lappend problems "FLAT_CORNER is '$flat(corner)', expected slow or fast"
}
if {$flat(mode) ni {func shift}} {
    lappend problems "FLAT_MODE is '$flat(mode)', expected func or shift"
}
if {$flat(parasitics) ni {extracted estimate}} {
    lappend problems "FLAT_PARASITICS is '$flat(parasitics)', expected extracted or estimate"
}
if {$flat(design) ne $flat(part_module) && $flat(part_spef) eq ""} {
    lappend problems "FLAT_PART_SPEF is not set"
}
foreach file [concat $flat(netlists) $flat(libs) $flat(sdc_files) $flat(spef) $flat(part_spef)] {
    if {![file exists $file]} {
        lappend problems "$file is missing"
    }
}

# A session that holds the cells of two corners mixes them, so every Liberty
# file must be of this session's corner.
foreach lib $flat(libs) {
    if {![string match *_$flat(corner)_* [file tail $lib]]} {
        lappend problems "[file tail $lib] is not a $flat(corner) Liberty file"
    }
}
check [expr {[llength $problems] == 0}] inputs \
    [expr {[llength $problems] ? [join $problems ", "] : "[llength $flat(netlists)] netlists, [llength $flat(libs)] Liberty files, [llength $flat(sdc_files)] SDC files"}]
if {$failed} {
    summary "inputs incomplete"
}

# OpenROAD writes estimated parasitics with this placeholder date, so such a
# file is taken only with the estimate switch.
proc estimated {file} {
    set channel [open $file]
    set head [read $channel 2000]
    close $channel
    return [string match {*\*DATE "11:11:11 Fri 11 11, 1111"*} $head]
}
foreach file [concat $flat(spef) $flat(part_spef)] {
    if {[estimated $file] && $flat(parasitics) ne "estimate"} {
        check 0 "parasitics" "$file holds estimated parasitics, which need FLAT_PARASITICS=estimate"
    }
}
if {$failed} {
    summary "estimated parasitics without the switch"
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
foreach lib $flat(libs) {
    read_liberty $lib
}

# A Liberty view of the partition would stand in for its netlist, and views
# written by write_timing_model do not time as the flat netlist does.
set views [get_lib_cells -quiet */$flat(part_module)]
check [expr {[llength $views] == 0}] "no partition view" \
    "[llength $views] Liberty cells named $flat(part_module) loaded"

foreach netlist $flat(netlists) {
    read_verilog $netlist
}
link_design $flat(design)

set flat(parts) {}
if {$flat(design) ne $flat(part_module)} {
    foreach cell [get_cells -quiet -filter "ref_name == $flat(part_module)" *] {
        lappend flat(parts) [get_full_name $cell]
    }
    set flat(parts) [lsort $flat(parts)]
    check [expr {$flat(parts) eq {u_part0 u_part1 u_part2 u_part3}}] "partition instances" \
        "[llength $flat(parts)] instances of $flat(part_module): $flat(parts)"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
set spef_log $flat(out)/spef_$flat(mode)_$flat(corner).log
log_begin $spef_log
set read_error [catch {
    read_spef $flat(spef)
    foreach part $flat(parts) {
        read_spef -path $part $flat(part_spef)
    }
} message]
log_end
if {$read_error} {
    check 0 "SPEF read" $message
    summary "parasitics unreadable"
}

# The reader warns of a partition port that the top leaves unconnected
# (u_part3 drives no east sample bus), which is expected. Any other warning
# means that a net or pin of the SPEF is not in the netlist.
set warnings 0
set unexplained {}
set channel [open $spef_log]
foreach line [split [read $channel] "\n"] {
    if {![regexp {^Warning (\d+): (.*)$} $line -> id message]} continue
    incr warnings
    if {$id == 1655 && [regexp {, (\S+) not connected to net ([^/]+)/} $message -> port instance]} {
        set pin [get_pins -quiet $instance/$port]
        if {[llength $pin] == 1 && [get_nets -quiet -of_objects $pin] eq "NULL"} continue
    }
    lappend unexplained $message
}
close $channel
check [expr {[llength $unexplained] == 0}] "SPEF read" \
    "$warnings warnings, [llength $unexplained] not for an unconnected partition port [lrange $unexplained 0 2]"

# A driver without a load needs no parasitics (clock tree dummy loads, unused
# SRAM outputs). Every other driver must be annotated in full. The pins of a
# net at one level leave out those beyond a partition's ports, so the loads
# are counted on the flat connection.
proc has_load {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "NULL" || [llength $net] != 1} {
        return 0
    }
    set loads 0
    set name [get_full_name $pin]
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {![get_property $other is_hierarchical] && [get_full_name $other] ne $name} {
            incr loads
        }
    }
    $pins finish
    return [expr {$loads > 0}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set section ""
set unannotated {}
set partial {}
set loadless 0
foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set section whole
        set whole_count $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set section partial
        set partial_count $count
    } elseif {[regexp {^ (\S.*)$} $line -> name]} {
        set name [string trim $name]
        if {$section eq "partial"} {
            lappend partial $name
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1 && ![has_load $pin]} {
            incr loadless
            continue
        }
        lappend unannotated $name
    } elseif {[regexp {^  \S} $line] || [string trim $line] eq ""} {
        continue
    } else {
        lappend unannotated "unparsed: $line"
    }
}
if {![info exists whole_count] || ![info exists partial_count]} {
    check 0 "annotation" "report_parasitic_annotation gave no counts"
} else {
    check [expr {[llength $unannotated] == 0}] "annotation" \
        "$whole_count unannotated drivers, $loadless of them without a load, [llength $unannotated] others [lrange $unannotated 0 4]"
    check [expr {$partial_count == 0}] "annotation in full" \
        "$partial_count partially annotated drivers [lrange $partial 0 4]"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which the SDC measures with
# propagated clocks once the tree is marked as built. A placed top has no
# tree yet (its clock port drives more than 64 pins), and that one net would
# swamp every path, so its clocks stay ideal.
set flat(clocks) propagated
if {$flat(parasitics) eq "estimate"} {
    set sinks 0
    set net [get_nets -quiet clk]
    if {[llength $net] == 1} {
        set sinks [llength [get_pins -quiet -of_objects $net]]
    }
    if {$sinks > 64} {
        set flat(clocks) ideal
    }
}
if {$flat(clocks) eq "propagated"} {
    set ::clock_tree_built 1
}
set ::env(RXBF_MODE) $flat(mode)
foreach sdc $flat(sdc_files) {
    read_sdc $sdc
}
if {$flat(clocks) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

sta::redirect_string_begin
set clean [check_setup -verbose -unconstrained_endpoints]
set text [sta::redirect_string_end]
set endpoints {}
foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
        lappend endpoints $name
    }
}
check [expr {$clean && [llength $endpoints] == 0}] "constrained endpoints" \
    "[llength $endpoints] unconstrained [lrange $endpoints 0 4]"

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
proc worst_slack {args} {
    set paths [find_timing_paths -path_delay $::flat(delay) -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

proc slack_text {slack} {
    return [expr {$slack eq "" ? "none" : [format "%.3f ns" $slack]}]
}

puts "\nWorst endpoints, $flat(check_type), mode $flat(mode), corner $flat(corner)"
report_checks -path_delay $flat(delay) -group_path_count 20 -format end
puts "\nWorst paths"
report_checks -path_delay $flat(delay) -group_path_count 3 -fields {slew cap fanout} -digits 3

set worst [worst_slack]
check [expr {$worst ne "" && $worst >= 0.0}] "$flat(check_type) slack" [slack_text $worst]

# Paths that cross a partition boundary pass through a pin of an instance, or
# for the partition alone, start or end at one of its ports.
set crossings {}
if {[llength $flat(parts)]} {
    foreach part $flat(parts) {
        set pins {}
        foreach pin [get_pins $part/*] {
            if {[get_name $pin] ne "clk"} {
                lappend pins $pin
            }
        }
        dict set crossings $part [list -through $pins]
    }
} else {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ni {clk pclk}} {
            lappend inputs $port
        }
    }
    dict set crossings inputs [list -from $inputs]
    dict set crossings outputs [list -to [all_outputs]]
}
set crossing ""
dict for {name selection} $crossings {
    set slack [worst_slack {*}$selection]
    puts [format "crossing %-10s %s" $name [slack_text $slack]]
    if {$slack ne "" && ($crossing eq "" || $slack < $crossing)} {
        set crossing $slack
        set crossing_selection $selection
    }
}
check [expr {$crossing ne "" && $crossing >= 0.0}] "crossing $flat(check_type) slack" [slack_text $crossing]
if {$crossing ne ""} {
    puts "\nWorst crossing path of each path group"
    report_checks -path_delay $flat(delay) {*}$crossing_selection -fields {slew cap fanout} -digits 3
}

# ------------------------------------------------------------------------------
# Buses
# ------------------------------------------------------------------------------
set bus_file [setting FLAT_BUS_SLACK]
if {$bus_file ne ""} {
    source [file join [file dirname [info script]] buses.tcl]
    set channel [open $bus_file w]
    puts $channel "# flat_timing $flat(mode) $flat(corner) $flat(check_type), parasitics $flat(parasitics), clocks $flat(clocks)"
    dict for {bus spec} $::buses {
        if {[catch {bus_selections $spec $flat(parts)} selections]} {
            check 0 "bus $bus" $selections
            continue
        }
        set slack ""
        foreach selection $selections {
            set found [worst_slack {*}$selection]
            if {$found ne "" && ($slack eq "" || $found < $slack)} {
                set slack $found
            }
        }
        if {$slack eq ""} {
            check 0 "bus $bus" "no constrained path"
            continue
        }
        puts $channel [format "slack %s %.3f" $bus $slack]
        set counted 0
        dict for {leg steps} [dict get $spec legs] {
            if {[catch {leg_stations $steps} levels]} {
                check 0 "bus $bus stations" "$leg: $levels"
                continue
            }
            puts $channel [list stations $bus $leg $levels]
            incr counted
        }
        if {$counted == [dict size [dict get $spec legs]]} {
            puts "bus $bus: $flat(check_type) [slack_text $slack], stations counted on $counted legs"
        }
    }
    close $channel
    puts "flat_timing: bus slack and stations in $bus_file"
}

# Failing endpoints by class
# FLAT_MAP names a file for every failing endpoint of this check, grouped by
# the register or port group that starts and ends its worst path (bit
# indices and the leaf cell's own name dropped).
set map_file [setting FLAT_MAP]
if {$map_file ne ""} {
    source [file join [file dirname [info script]] endpoint_map.tcl]
    set count [write_endpoint_map $map_file $flat(delay) "flat_timing $flat(mode) $flat(corner) $flat(check_type)"]
    puts "flat_timing: $count failing endpoints by class in $map_file"
}

set notes "parasitics $flat(parasitics)"
if {$flat(clocks) eq "ideal"} {
    append notes ", clocks ideal"
}
summary "worst [slack_text $worst], crossing [slack_text $crossing], $notes"
