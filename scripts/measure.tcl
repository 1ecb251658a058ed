# ==============================================================================
# measure.tcl : Floorplan and clock figures of one level
# ==============================================================================

# Run in openroad from the project root with MEASURE_DB, MEASURE_SDC (the
# level's functional SDC files), MEASURE_SLOW and MEASURE_FAST (Liberty files
# of each corner). MEASURE_SPEF names the extracted parasitics of a routed
# database, and without it they are estimated from the placement.
# MEASURE_EDIT optionally names a script that damages the loaded database
# first, to show the check failing.
set failed 0
set figures {}

proc figure {ok name value bound} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $value (bound $bound)"
    lappend ::figures $name
    if {!$ok} {
        incr ::failed
    }
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL inputs: $name is not set"
        exit 1
    }
    return $::env($name)
}

set database [setting MEASURE_DB]
set sdc_files [setting MEASURE_SDC]
set corners [dict create slow [setting MEASURE_SLOW] fast [setting MEASURE_FAST]]
set spef ""
if {[info exists ::env(MEASURE_SPEF)]} {
    set spef $::env(MEASURE_SPEF)
}
set missing {}
foreach file [concat $database $sdc_files {*}[dict values $corners] $spef] {
    if {![file exists $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    puts "FAIL inputs: missing $missing"
    puts "measure: inputs missing"
    exit 1
}

define_corners {*}[dict keys $corners]
dict for {corner libs} $corners {
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}
read_db $database
if {[info exists ::env(MEASURE_EDIT)] && $::env(MEASURE_EDIT) ne ""} {
    source $::env(MEASURE_EDIT)
}

set block  [ord::get_db_block]
set design [$block getName]
set dbu    [$block getDbUnitsPerMicron]
puts "measure: $design from $database"

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc box_area {box} {
    return [expr {[um [$box getDX]] * [um [$box getDY]]}]
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [box_area [$inst getBBox]]}]
    } else {
        set cell_area [expr {$cell_area + [box_area [$inst getBBox]]}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Spare cells (spare_*, Implementation Notes, section 10), counted in the
# utilization and given on their own.
set spare_count 0
set spare_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} continue
    incr cell_count
    if {[string match spare_* [$inst getName]]} {
        incr spare_count
        set spare_area [expr {$spare_area + [box_area [$inst getBBox]]}]
    }
}
figure 1 "spare cells" [format "%d of %d cells, %.0f of %.0f um2 cell area (%.2f%%); without them %d cells, %.0f um2" \
    $spare_count $cell_count $spare_area $cell_area [expr {100.0 * $spare_area / $cell_area}] \
    [expr {$cell_count - $spare_count}] [expr {$cell_area - $spare_area}]] "none"
if {$design eq "rxbf_part"} {
    figure 1 "utilization without the spares" \
        [format "%.1f%%" [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}]] "none"
}

# Partition inputs whose nearest gate stands nearer the pin than the diode
# (Implementation Notes, section 6.2), after every repair. The stricter
# antenna deck on the top's GDS judges them; this figure says where to look.
if {$design eq "rxbf_part"} {
    set behind {}
    set farthest 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set box [$bterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set diode_at ""
        set gate_at ""
        foreach iterm [$net getITerms] {
            set cell [[$iterm getInst] getBBox]
            set distance [expr {abs(([$cell xMin] + [$cell xMax]) / 2 - $px) + abs(([$cell yMin] + [$cell yMax]) / 2 - $py)}]
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                if {$diode_at eq "" || $distance < $diode_at} { set diode_at $distance }
            } elseif {$gate_at eq "" || $distance < $gate_at} {
                set gate_at $distance
            }
        }
        if {$diode_at eq "" || ($gate_at ne "" && $gate_at < $diode_at)} {
            lappend behind [$bterm getName]
        }
        if {$diode_at ne ""} { set farthest [expr {max($farthest, $diode_at)}] }
    }
    figure 1 "input diodes" [format "farthest %.1f um from its pin; %d inputs with a gate nearer the pin or no diode %s" \
        [um $farthest] [llength $behind] [lrange $behind 0 4]] "none"
}

# The specification's 52% counts the SRAMs with the cells, and the
# implementation notes accept it within 4 points.
if {$design eq "rxbf_part"} {
    set free [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    set whole [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    figure 1 "utilization, cells over core less macros" [format "%.1f%%" $free] "none"
    figure [expr {abs($whole - 52.0) <= 4.0}] "utilization, cells and macros over core" \
        [format "%.1f%% (%.0f um2 cells, %.0f um2 macros)" $whole $cell_area $macro_area] "52% within 4 points"
}

# ------------------------------------------------------------------------------
# Outline and channels
# ------------------------------------------------------------------------------
if {$design eq "rxbf_top"} {
    set die [$block getDieArea]
    set ratio [expr {double([$die dx]) / [$die dy]}]
    figure [expr {$ratio >= 2.7 && $ratio <= 3.3}] "outline aspect ratio" \
        [format "%.2f (%.0f um by %.0f um)" $ratio [um [$die dx]] [um [$die dy]]] "3:1 within 10%"

    # The row from west to east: the cells of each column fence and the
    # partition outlines.
    proc column_edges {name} {
        set group [[ord::get_db_block] findGroup $name]
        if {$group eq "NULL" || [llength [$group getInsts]] == 0} {
            return {}
        }
        set west {}
        set east {}
        foreach inst [$group getInsts] {
            set box [$inst getBBox]
            lappend west [$box xMin]
            lappend east [$box xMax]
        }
        return [list [tcl::mathfunc::min {*}$west] [tcl::mathfunc::max {*}$east]]
    }
    set edges {}
    set column [column_edges west_column]
    if {[llength $column]} {
        lappend edges [list "west column" {*}$column]
    }
    for {set p 0} {$p < 4} {incr p} {
        set inst [$block findInst u_part$p]
        if {$inst ne "NULL"} {
            set box [$inst getBBox]
            lappend edges [list u_part$p [$box xMin] [$box xMax]]
        }
    }
    set column [column_edges east_column]
    if {[llength $column]} {
        lappend edges [list "east column" {*}$column]
    }
    for {set i 1} {$i < [llength $edges]} {incr i} {
        lassign [lindex $edges [expr {$i - 1}]] west_name - west_edge
        lassign [lindex $edges $i] east_name east_edge -
        set width [um [expr {$east_edge - $west_edge}]]
        figure [expr {$width > 0.0 && $width <= 40.0}] "channel $west_name to $east_name" \
            [format "%.2f um" $width] "at most 40 um"
    }
}

# ------------------------------------------------------------------------------
# Clock arrival
# ------------------------------------------------------------------------------
# A clock has its tree when no register clock pin sits on its port's net.
set register_pins [all_registers -clock_pins]
set on_port {}
foreach pin $register_pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            dict incr on_port [$bterm getName]
        }
    }
}
set clock_names {}
set with_tree {}
foreach name {clk pclk} {
    if {[$block findBTerm $name] eq "NULL"} continue
    lappend clock_names $name
    if {![dict exists $on_port $name]} {
        lappend with_tree $name
    }
}

set ::env(RXBF_MODE) func
if {[llength $with_tree] == [llength $clock_names]} {
    set ::clock_tree_built 1
}
foreach sdc $sdc_files {
    read_sdc $sdc
}
if {[llength $with_tree] == [llength $clock_names]} {
    set_propagated_clock [all_clocks]
    if {$spef ne ""} {
        foreach corner [dict keys $corners] {
            read_spef -corner $corner $spef
        }
        set parasitics extracted
    } else {
        source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
        estimate_parasitics -placement
        set parasitics estimated
    }
    puts "measure: clocks propagated, parasitics $parasitics"
}

# Clock arrival of the rising edge at each pin and corner, midway between the
# early and late arrival so that the derates cancel out.
proc arrivals {pins clock} {
    sta::worst_slack_cmd max
    set found [dict create]
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set times [dict create]
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner name]} continue
                if {$name ne $clock} continue
                dict lappend times $corner [expr {[$path arrival] * 1e9}]
            }
            $paths finish
        }
        dict for {corner values} $times {
            set mid [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
            dict set found $corner [get_full_name $pin] $mid
        }
    }
    return $found
}

proc spread {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Register, SRAM and partition clock pins apart
set sinks [dict create]
foreach pin $register_pins {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {![$master isBlock]} {
        set kind registers
    } elseif {[$master getName] eq "rxbf_part"} {
        set kind "partition clock pins"
    } else {
        set kind "SRAM clock pins"
    }
    dict lappend sinks $kind $pin
}
set level_mean [dict create]
foreach clock $clock_names {
    foreach kind {registers "SRAM clock pins" "partition clock pins"} {
        if {$kind ne "registers" && $clock ne "clk"} continue
        if {$kind eq "partition clock pins" && $design ne "rxbf_top"} continue
        foreach corner [dict keys $corners] {
            set name "clock arrival $clock $kind $corner"
            if {$clock ni $with_tree} {
                figure 0 $name "no clock tree" "none"
                continue
            }
            if {![dict exists $sinks $kind]} continue
            set found [arrivals [dict get $sinks $kind] $clock]
            if {![dict exists $found $corner]} continue
            set values [dict values [dict get $found $corner]]
            lassign [spread $values] low mean high
            if {$kind eq "registers"} {
                dict set level_mean $clock $corner $mean
            }
            figure 1 $name [format "min %.3f mean %.3f max %.3f ns over %d pins" \
                $low $mean $high [llength $values]] "none"
        }
    }
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# Clocks, resets and the scan controls reach every register, so they form no
# port group of their own.
set skipped {clk pclk rst_n presetn scan_en test_mode}
set groups [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_name $port]
    regsub {\[\d+\]$} $name "" group
    if {$group in $skipped} continue
    dict lappend groups $group $port
}

dict for {group ports} $groups {
    if {[get_property [lindex $ports 0] direction] eq "input"} {
        set paths [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        set side endpoint
    } else {
        set paths [find_timing_paths -to $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        set side startpoint
    }
    set pins {}
    foreach path $paths {
        set pin [get_property $path $side]
        if {[get_property $pin is_port]} continue
        set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
        if {[llength $clock_pin] == 1} {
            lappend pins $clock_pin
        }
    }
    set pins [lsort -unique $pins]
    if {[llength $pins] == 0} continue
    set clock [get_name [get_property [lindex $paths 0] [expr {$side eq "endpoint" ? "endpoint_clock" : "startpoint_clock"}]]]
    foreach corner [dict keys $corners] {
        set name "port register skew $group $corner"
        if {$clock ni $with_tree} {
            figure 0 $name "no clock tree" "none"
            continue
        }
        set found [arrivals $pins $clock]
        if {![dict exists $found $corner]} continue
        lassign [spread [dict values [dict get $found $corner]]] low mean high
        figure 1 $name [format "%.3f ns over %d registers, mean %.3f ns against %.3f ns for all $clock registers" \
            [expr {$high - $low}] [llength $pins] $mean [dict get $level_mean $clock $corner]] "none"
    }
}

# ------------------------------------------------------------------------------
# Missing figures
# ------------------------------------------------------------------------------
set expected {}
set clock_kinds {registers "SRAM clock pins"}
if {$design eq "rxbf_part"} {
    lappend expected "utilization, cells over core less macros" "utilization, cells and macros over core"
    set port_groups {smp_w_data smp_w_valid tx_w tx_e sum_w cnt_w sum_e cnt_e foc_bits coarse apod delay_sat}
    set level_clocks {clk}
} else {
    lappend expected "outline aspect ratio"
    foreach pair {{"west column" u_part0} {u_part0 u_part1} {u_part1 u_part2} {u_part2 u_part3} {u_part3 "east column"}} {
        lappend expected "channel [lindex $pair 0] to [lindex $pair 1]"
    }
    lappend clock_kinds "partition clock pins"
    set port_groups {adc_data adc_valid tx_in tx_out pix_data pix_beam pix_valid law_data law_ready
                     apb_pwdata apb_paddr apb_prdata}
    set level_clocks {clk pclk}
}
foreach corner [dict keys $corners] {
    foreach clock $level_clocks {
        lappend expected "clock arrival $clock registers $corner"
    }
    foreach kind [lrange $clock_kinds 1 end] {
        lappend expected "clock arrival clk $kind $corner"
    }
    foreach group $port_groups {
        lappend expected "port register skew $group $corner"
    }
}
set absent 0
foreach name $expected {
    if {$name ni $figures} {
        puts "FAIL $name: missing"
        incr failed
        incr absent
    }
}

puts "measure: $design [llength $figures] figures, $absent missing, [expr {$failed ? "$failed FAILED" : "all passed"}]"
if {$failed} {
    exit 1
}
