# ==============================================================================
# rc_correlation.tcl : Parasitic estimate against flow and sign-off extraction
# ==============================================================================

# Run in openroad from the project root. RC_ settings name the inputs; the
# defaults are the top's build and its last sign-off run.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set results build/rxbf_top/results/ihp-sg13g2/rxbf_top/base
set kit     $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

set rc(db)           [setting RC_DB $results/5_1_grt.odb]
set rc(sdc)          [setting RC_SDC $results/5_1_grt.sdc]
set rc(flow_spef)    [setting RC_FLOW_SPEF $results/6_final.spef]
set rc(signoff_spef) [setting RC_SIGNOFF_SPEF build/signoff/rxbf_top/parasitics/slow_1p08V_125C.spef]
set rc(layer_rc)     [setting RC_LAYER_RC $kit/setRC.tcl]
set rc(out)          [setting RC_OUT build/rc_correlation]
set rc(libs)         [setting RC_LIBS [list \
    $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $srams/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
    build/rxbf_part/views/rxbf_part_slow.lib]]

# Nets shorter than this are left out of the layer fit, where pin stubs
# outweigh the wire.
set rc(fit_length) 50.0
set rc(layers)     {Metal2 Metal3 Metal4 Metal5 TopMetal1}

foreach file [concat $rc(db) $rc(sdc) $rc(flow_spef) $rc(signoff_spef) $rc(layer_rc) $rc(libs)] {
    if {![file exists $file]} {
        error "rc_correlation: $file is missing"
    }
}
foreach lib $rc(libs) {
    if {![string match *slow* [file tail $lib]]} {
        error "rc_correlation: [file tail $lib] is not a slow-corner Liberty file"
    }
}
file mkdir $rc(out)

# ------------------------------------------------------------------------------
# SPEF reader
# ------------------------------------------------------------------------------
# Returns a dict from net name (without escapes) to {wire_fF total_ohm}. The
# header's *C_UNIT and *R_UNIT apply, so that sign-off's corner scaling in
# *C_UNIT is counted. Every line must be understood.
proc read_spef_totals {file} {
    set units {PF 1e3 FF 1.0 OHM 1.0 KOHM 1e3}
    set cap_scale 0.0
    set res_scale 0.0
    set names {}
    set totals {}
    set section header
    set number 0
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq ""} continue
        set word [lindex [split $line] 0]
        switch -glob -- $word {
            *C_UNIT {
                set cap_scale [expr {[lindex $line 1] * [dict get $units [string toupper [lindex $line 2]]]}]
            }
            *R_UNIT {
                set res_scale [expr {[lindex $line 1] * [dict get $units [string toupper [lindex $line 2]]]}]
            }
            *SPEF - *DESIGN - *DATE - *VENDOR - *PROGRAM - *VERSION - *DESIGN_FLOW - *DIVIDER -
            *DELIMITER - *BUS_DELIMITER - *T_UNIT - *L_UNIT {
                if {$section ne "header"} {
                    error "$file:$number: header line after the header"
                }
            }
            *NAME_MAP { set section map }
            *PORTS    { set section ports }
            *D_NET {
                set net [lindex [split $line] 1]
                if {[string index $net 0] eq "*"} {
                    set net [dict get $names $net]
                }
                set net [string map {\\ {}} $net]
                set wire [expr {[lindex [split $line] 2] * $cap_scale}]
                set ohms 0.0
                set section conn
            }
            *CONN { set section conn }
            *CAP  { set section cap }
            *RES  { set section res }
            *END {
                dict set totals $net [list $wire $ohms]
                set section between
            }
            *I - *P {
                if {$section ne "conn"} {
                    error "$file:$number: connection outside *CONN"
                }
            }
            default {
                if {$section eq "map" && [regexp {^\*\d+$} $word]} {
                    dict set names $word [lindex [split $line] 1]
                } elseif {$section eq "ports" && [llength [split $line]] >= 2} {
                } elseif {$section eq "cap" && [regexp {^\d+$} $word]} {
                } elseif {$section eq "res" && [regexp {^\d+$} $word] && [llength [split $line]] == 4} {
                    set ohms [expr {$ohms + [lindex [split $line] 3] * $res_scale}]
                } else {
                    error "$file:$number: cannot read '$line'"
                }
            }
        }
    }
    close $channel
    if {$cap_scale == 0.0 || $res_scale == 0.0} {
        error "$file: no *C_UNIT or *R_UNIT"
    }
    if {[dict size $totals] == 0} {
        error "$file: no nets"
    }
    return $totals
}

# Least squares for y = sum of x_i * c_i, by the normal equations.
proc fit {rows count} {
    for {set i 0} {$i < $count} {incr i} {
        set vector($i) 0.0
        for {set j 0} {$j < $count} {incr j} {
            set matrix($i,$j) 0.0
        }
    }
    foreach row $rows {
        lassign $row y x
        for {set i 0} {$i < $count} {incr i} {
            set vector($i) [expr {$vector($i) + [lindex $x $i] * $y}]
            for {set j 0} {$j < $count} {incr j} {
                set matrix($i,$j) [expr {$matrix($i,$j) + [lindex $x $i] * [lindex $x $j]}]
            }
        }
    }
    for {set k 0} {$k < $count} {incr k} {
        set pivot $k
        for {set i $k} {$i < $count} {incr i} {
            if {abs($matrix($i,$k)) > abs($matrix($pivot,$k))} {
                set pivot $i
            }
        }
        if {abs($matrix($pivot,$k)) < 1e-12} {
            error "rc_correlation: layer fit is singular at column $k"
        }
        for {set j 0} {$j < $count} {incr j} {
            set swap $matrix($k,$j)
            set matrix($k,$j) $matrix($pivot,$j)
            set matrix($pivot,$j) $swap
        }
        set swap $vector($k)
        set vector($k) $vector($pivot)
        set vector($pivot) $swap
        for {set i [expr {$k + 1}]} {$i < $count} {incr i} {
            set factor [expr {$matrix($i,$k) / $matrix($k,$k)}]
            for {set j $k} {$j < $count} {incr j} {
                set matrix($i,$j) [expr {$matrix($i,$j) - $factor * $matrix($k,$j)}]
            }
            set vector($i) [expr {$vector($i) - $factor * $vector($k)}]
        }
    }
    set solution [lrepeat $count 0.0]
    for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
        set sum $vector($i)
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set sum [expr {$sum - $matrix($i,$j) * [lindex $solution $j]}]
        }
        lset solution $i [expr {$sum / $matrix($i,$i)}]
    }
    return $solution
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count == 0} {
        error "rc_correlation: median of nothing"
    }
    if {$count % 2} {
        return [lindex $values [expr {$count / 2}]]
    }
    return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

# ------------------------------------------------------------------------------
# Design and the flow's estimate
# ------------------------------------------------------------------------------
foreach lib $rc(libs) {
    read_liberty $lib
}
read_db $rc(db)
read_sdc $rc(sdc)
set_propagated_clock [all_clocks]

# The flow's own RC setup at global route (load.tcl): the platform's layer
# and wire values, nothing else. The estimate's SPEF is written before the
# command units change, because its header takes their capacitance unit
# while its values stay in pF.
source $rc(layer_rc)
estimate_parasitics -global_routing -spef_file $rc(out)/estimate.spef
set_cmd_units -time ns -capacitance fF -resistance kohm

# The lengths by layer go to the file, and the same lines per net to a log.
utl::redirectFileBegin $rc(out)/global_route.log
report_wire_length -net [get_nets -hierarchical *] -global_route -verbose -file $rc(out)/global_route.csv
utl::redirectFileEnd

# ------------------------------------------------------------------------------
# Global-route lengths by layer
# ------------------------------------------------------------------------------
set channel [open $rc(out)/global_route.csv r]
set columns [lsearch -all -inline -not -exact [split [string trim [gets $channel]] " ,"] {}]
foreach name {tool net total_wl #pins #vias} {
    if {$name ni $columns} {
        error "rc_correlation: global_route.csv has no column $name"
    }
}
foreach layer $rc(layers) {
    if {"${layer}_wl" ni $columns} {
        error "rc_correlation: global_route.csv has no column ${layer}_wl"
    }
}
set routes {}
while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} continue
    set fields [lsearch -all -inline -not -exact [split [string trim $line] " ,"] {}]
    if {[llength $fields] != [llength $columns]} {
        error "rc_correlation: global_route.csv: cannot read '$line'"
    }
    foreach name $columns value $fields {
        set field($name) $value
    }
    set lengths {}
    foreach layer $rc(layers) {
        lappend lengths $field(${layer}_wl)
    }
    dict set routes [string map {\\ {}} $field(net)] [list $field(total_wl) $field(#vias) $lengths]
}
close $channel
puts "rc_correlation: [dict size $routes] nets with a global route"

# ------------------------------------------------------------------------------
# Extracted totals
# ------------------------------------------------------------------------------
set totals(estimate) [read_spef_totals $rc(out)/estimate.spef]
set totals(flow)     [read_spef_totals $rc(flow_spef)]
set totals(signoff)  [read_spef_totals $rc(signoff_spef)]
foreach source {estimate flow signoff} {
    puts "rc_correlation: $source SPEF holds [dict size $totals($source)] nets"
}

# ------------------------------------------------------------------------------
# Sample nets
# ------------------------------------------------------------------------------
# Clock nets and, for each layer, the nets that run mostly on it, picked at
# spread lengths. The slew and capacitance misses join them once sign-off's
# parasitics are read.
set block [ord::get_db_block]
set database_nets {}
foreach object [$block getNets] {
    dict set database_nets [string map {\\ {}} [$object getName]] $object
}
set clocks {}
set by_layer {}
dict for {net route} $routes {
    lassign $route length vias lengths
    if {![dict exists $totals(flow) $net] || ![dict exists $totals(signoff) $net] || ![dict exists $totals(estimate) $net]} continue
    if {![dict exists $database_nets $net]} {
        error "rc_correlation: net $net of the global route is not in the database"
    }
    set object [dict get $database_nets $net]
    if {[$object getSigType] eq "CLOCK"} {
        lappend clocks [list $length $net]
        continue
    }
    if {$length < $rc(fit_length)} continue
    foreach layer $rc(layers) part $lengths {
        if {$part >= 0.7 * $length} {
            dict lappend by_layer $layer [list $length $net]
        }
    }
}

proc spread {candidates count} {
    set candidates [lsort -real -index 0 $candidates]
    set total [llength $candidates]
    set picked {}
    for {set i 0} {$i < $count && $i < $total} {incr i} {
        set at [expr {$count > 1 ? round(double($i) * ($total - 1) / ($count - 1)) : $total - 1}]
        lappend picked [lindex $candidates $at 1]
    }
    return [lsort -unique $picked]
}

set sample {}
foreach net [spread $clocks 6] {
    dict set sample $net clock
}
foreach layer $rc(layers) {
    if {![dict exists $by_layer $layer]} continue
    foreach net [spread [dict get $by_layer $layer] 5] {
        if {![dict exists $sample $net]} {
            dict set sample $net $layer
        }
    }
}

# ------------------------------------------------------------------------------
# Driver load and sink slew under each parasitic source
# ------------------------------------------------------------------------------
proc capacitance {text label} {
    if {![regexp "$label capacitance: (\[0-9.e+-\]+?)(?:-(\[0-9.e+\]+))?\n" $text -> low high]} {
        error "rc_correlation: cannot read '$label capacitance' in report_net"
    }
    return [expr {$high eq "" ? $low : $high}]
}

proc net_figures {net} {
    set pins [get_pins -quiet -of_objects [get_nets $net]]
    set ports [get_ports -quiet -of_objects [get_nets $net]]
    sta::redirect_string_begin
    report_net -digits 4 $net
    set text [sta::redirect_string_end]
    set total [capacitance $text Total]
    set wire [capacitance $text Wire]
    set driver_slew 0.0
    set sink_slew 0.0
    foreach pin [concat $pins $ports] {
        set slew [get_property $pin slew_max]
        set direction [get_property $pin direction]
        set is_port [expr {[lsearch -exact $ports $pin] >= 0}]
        set drives [expr {$is_port ? $direction eq "input" : $direction eq "output"}]
        if {$drives} {
            set driver_slew [expr {max($driver_slew, $slew)}]
        } else {
            set sink_slew [expr {max($sink_slew, $slew)}]
        }
    }
    return [list $total $driver_slew $sink_slew $wire]
}

proc violators {} {
    set found {max_slew {} max_capacitance {}}
    foreach kind {max_slew max_capacitance} {
        sta::redirect_string_begin
        report_check_types -$kind -violators -max_count 100000 -no_line_splits
        set text [sta::redirect_string_end]
        foreach line [split $text \n] {
            if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
                dict set found $kind $pin 1
            }
        }
    }
    return $found
}

# Each source must be the one that the timer holds: the wire capacitance
# that report_net gives has to match the SPEF within 1%. Sign-off's read
# leaves the pins of clock buffers named after a hierarchical net without
# parasitics, so there the nets that differ are listed instead.
proc all_figures {source nets} {
    set figures {}
    set differ {}
    foreach net $nets {
        set values [net_figures $net]
        dict set figures $net $values
        set expected [lindex [dict get $::totals($source) $net] 0]
        set read [lindex $values 3]
        if {abs($read - $expected) > 0.01 * $expected + 0.05} {
            lappend differ "$net ([format %.1f $read] fF, SPEF [format %.1f $expected] fF)"
        }
    }
    if {[llength $differ] && $source ne "signoff"} {
        error "rc_correlation: $source parasitics are not the timer's on [llength $differ] nets: [join [lrange $differ 0 4] {, }]"
    }
    foreach entry $differ {
        puts "rc_correlation: $source parasitics partly unannotated on $entry"
    }
    set found [violators]
    set counts [list [dict size [dict get $found max_slew]] [dict size [dict get $found max_capacitance]]]
    puts "rc_correlation: $source parasitics, [lindex $counts 0] pins over the slew limit, [lindex $counts 1] over the capacitance limit"
    return [list $figures $counts $found]
}

# Sign-off's SPEF first, to find its misses. Its header names the divider
# '|' while its names use '/', and sign-off reads it so.
set divider [lindex [exec grep -m1 DIVIDER $rc(signoff_spef)] 1]
sta::set_path_divider $divider
read_spef $rc(signoff_spef)
sta::set_path_divider /
report_parasitic_annotation

set misses {}
foreach kind {max_slew max_capacitance} {
    foreach pin [dict keys [dict get [violators] $kind]] {
        set object [get_pins -quiet $pin]
        if {$object eq ""} {
            set object [get_ports $pin]
        }
        set net [string map {\\ {}} [get_full_name [get_nets -of_objects $object]]]
        if {![dict exists $routes $net] || ![dict exists $totals(estimate) $net]} {
            error "rc_correlation: net $net of $pin has no global route or estimate"
        }
        dict set misses $net 1
        dict set sample $net miss
    }
}
lassign [all_figures signoff [dict keys $sample]] figures(signoff) counts(signoff)

read_spef $rc(flow_spef)
lassign [all_figures flow [dict keys $sample]] figures(flow) counts(flow)

estimate_parasitics -global_routing
lassign [all_figures estimate [dict keys $sample]] figures(estimate) counts(estimate)

# ------------------------------------------------------------------------------
# Layer fit
# ------------------------------------------------------------------------------
# Wire capacitance and resistance of every net over rc(fit_length), against
# its global-route length on each layer (and its vias, for resistance).
# Fitting the estimate itself must give back the layer values it was made
# with. A layer that carries under 1% of the length is left out of the fit.
set layer_length [lrepeat [llength $rc(layers)] 0.0]
dict for {net route} $routes {
    lassign $route length vias lengths
    if {$length < $rc(fit_length)} continue
    set i 0
    foreach part $lengths {
        lset layer_length $i [expr {[lindex $layer_length $i] + $part}]
        incr i
    }
}
set all_length [tcl::mathop::+ {*}$layer_length]
set fitted_layers {}
set i 0
foreach layer $rc(layers) {
    if {[lindex $layer_length $i] >= 0.01 * $all_length} {
        lappend fitted_layers $i
    }
    incr i
}
set count [llength $fitted_layers]

foreach source {estimate flow signoff} {
    set cap_rows {}
    set res_rows {}
    set sum($source) 0.0
    set long($source) 0.0
    dict for {net route} $routes {
        lassign $route length vias lengths
        if {$length < $rc(fit_length) || ![dict exists $totals($source) $net]} continue
        lassign [dict get $totals($source) $net] wire ohms
        set used [lmap i $fitted_layers { lindex $lengths $i }]
        lappend cap_rows [list $wire $used]
        lappend res_rows [list $ohms [concat $used $vias]]
        set sum($source) [expr {$sum($source) + $wire}]
        if {$length >= 500.0} {
            set long($source) [expr {$long($source) + $wire}]
        }
    }
    set cap_fit($source) [fit $cap_rows $count]
    set res_fit($source) [fit $res_rows [expr {$count + 1}]]
    set fitted($source) [llength $cap_rows]
}

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
# Columns are given as {width align} pairs, '-' for left.
proc rule {columns} {
    join [lmap {width align} $columns { string repeat = $width }] "  "
}

proc row {columns values} {
    set cells {}
    foreach {width align} $columns value $values {
        lappend cells [format "%${align}${width}s" $value]
    }
    return [string trimright [join $cells "  "]]
}

proc table {channel title columns heading rows} {
    puts $channel $title
    puts $channel ""
    puts $channel [rule $columns]
    puts $channel [row $columns $heading]
    puts $channel [rule $columns]
    foreach values $rows {
        puts $channel [row $columns $values]
    }
    puts $channel [rule $columns]
    puts $channel ""
}

set order {}
foreach kind {miss clock Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set group {}
    dict for {net class} $sample {
        if {$class eq $kind} {
            lappend group [list [lindex [dict get $routes $net] 0] $net]
        }
    }
    foreach entry [lsort -real -decreasing -index 0 $group] {
        lappend order [lindex $entry 1]
    }
}
set name_width [tcl::mathfunc::max 3 {*}[lmap net $order { string length $net }]]

foreach key {cap_flow cap_signoff cap_step load_signoff slew_signoff} {
    set ratios($key) {}
}
set rows {}
foreach net $order {
    lassign [dict get $routes $net] length vias lengths
    set main [lindex $rc(layers) 0]
    set most -1.0
    foreach layer $rc(layers) part $lengths {
        if {$part > $most} {
            set most $part
            set main $layer
        }
    }
    set values [list $net [dict get $sample $net] [format %.0f $length] $main]
    foreach source {estimate flow signoff} {
        lappend values [format %.1f [lindex [dict get $totals($source) $net] 0]]
    }
    foreach source {estimate flow signoff} {
        lappend values [format %.0f [lindex [dict get $totals($source) $net] 1]]
    }
    lappend rows $values
    set estimate [lindex [dict get $totals(estimate) $net] 0]
    set flow     [lindex [dict get $totals(flow) $net] 0]
    set signoff  [lindex [dict get $totals(signoff) $net] 0]
    if {$estimate > 0.0} {
        lappend ratios(cap_flow) [expr {$flow / $estimate}]
        lappend ratios(cap_signoff) [expr {$signoff / $estimate}]
    }
    if {$flow > 0.0} {
        lappend ratios(cap_step) [expr {$signoff / $flow}]
    }
}
set table [open $rc(out)/table.rst w]
table $table "Wire capacitance (fF) and summed resistance (ohm) of each sample net, by source." \
    [list $name_width - 6 - 7 "" 9 - 7 "" 7 "" 7 "" 6 "" 6 "" 6 ""] \
    {Net Class "GR (um)" Layer "C est" "C flow" "C so" "R est" "R flow" "R so"} $rows

set rows {}
foreach net $order {
    set values [list $net]
    foreach source {estimate flow signoff} {
        lappend values [format %.1f [lindex [dict get $figures($source) $net] 0]]
    }
    foreach source {estimate flow signoff} {
        lappend values [format %.3f [lindex [dict get $figures($source) $net] 2]]
    }
    lappend rows $values
    set load [lindex [dict get $figures(estimate) $net] 0]
    set slew [lindex [dict get $figures(estimate) $net] 2]
    if {$load > 0.0} {
        lappend ratios(load_signoff) [expr {[lindex [dict get $figures(signoff) $net] 0] / $load}]
    }
    if {$slew > 0.0} {
        lappend ratios(slew_signoff) [expr {[lindex [dict get $figures(signoff) $net] 2] / $slew}]
    }
}
table $table "Driver load (fF, pins included) and worst sink slew (ns) of each sample net at the slow corner." \
    [list $name_width - 7 "" 7 "" 7 "" 7 "" 7 "" 7 ""] \
    {Net "L est" "L flow" "L so" "S est" "S flow" "S so"} $rows

set rows {}
set i 0
foreach layer $rc(layers) {
    set at [lsearch -exact $fitted_layers $i]
    set values [list $layer [format %.0f [expr {[lindex $layer_length $i] / 1000.0}]]]
    if {$at < 0} {
        lappend rows [concat $values {- - - - - -}]
        incr i
        continue
    }
    foreach source {estimate flow signoff} {
        lappend values [format %.4f [lindex $cap_fit($source) $at]]
    }
    foreach source {estimate flow signoff} {
        lappend values [format %.3f [lindex $res_fit($source) $at]]
    }
    lappend rows $values
    incr i
}
set values [list Via -]
foreach source {estimate flow signoff} {
    lappend values -
}
foreach source {estimate flow signoff} {
    lappend values [format %.2f [lindex $res_fit($source) $count]]
}
lappend rows $values
table $table "Layer values fitted over $fitted(signoff) nets of [format %.0f $rc(fit_length)] um and more (fF/um; ohm/um, vias in ohm)." \
    {9 - 9 "" 7 "" 7 "" 7 "" 7 "" 7 "" 7 ""} \
    {Layer "GR (mm)" "C est" "C flow" "C so" "R est" "R flow" "R so"} $rows

set rows [list \
    [list Slew {*}[lmap source {estimate flow signoff} { lindex $counts($source) 0 }]] \
    [list Capacitance {*}[lmap source {estimate flow signoff} { lindex $counts($source) 1 }]]]
table $table "Pins over their limits in the whole design at the slow corner, by parasitic source." \
    {11 - 8 "" 8 "" 8 ""} {Check Estimate Flow Sign-off} $rows
close $table

# ------------------------------------------------------------------------------
# Ratios and settings
# ------------------------------------------------------------------------------
set summary [open $rc(out)/summary.txt w]
foreach {key text} {
    cap_flow     "wire C, flow extraction / estimate"
    cap_signoff  "wire C, sign-off / estimate"
    cap_step     "wire C, sign-off / flow extraction"
    load_signoff "driver load, sign-off / estimate"
    slew_signoff "worst sink slew, sign-off / estimate"
} {
    set values $ratios($key)
    puts $summary [format "%-38s median %.3f, range %.3f to %.3f over %d sample nets" $text \
        [median $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}
puts $summary [format "%-38s %.3f over %d nets, %.3f over those of 500 um and more" \
    "wire C summed, sign-off / estimate" [expr {$sum(signoff) / $sum(estimate)}] $fitted(signoff) \
    [expr {$long(signoff) / $long(estimate)}]]
puts $summary [format "%-38s %.3f over %d nets, %.3f over those of 500 um and more" \
    "wire C summed, sign-off / flow" [expr {$sum(signoff) / $sum(flow)}] $fitted(signoff) \
    [expr {$long(signoff) / $long(flow)}]]
puts $summary ""
puts $summary "Layer values fitted to sign-off's slow extraction (set_layer_rc units, pF/um and kohm/um):"
set i 0
foreach layer $rc(layers) {
    set at [lsearch -exact $fitted_layers $i]
    incr i
    if {$at < 0} {
        puts $summary "  $layer: under 1% of the length, not fitted"
        continue
    }
    set cap [expr {[lindex $cap_fit(signoff) $at] * 1e-3}]
    set res [expr {[lindex $res_fit(signoff) $at] * 1e-3}]
    set ratio [expr {[lindex $cap_fit(signoff) $at] / [lindex $cap_fit(estimate) $at]}]
    puts $summary [format "  set_layer_rc -layer %-9s -resistance %.5E -capacitance %.5E   ;# C %.2f x estimate" $layer $res $cap $ratio]
}
close $summary

foreach file {table.rst summary.txt} {
    set channel [open $rc(out)/$file r]
    puts [read $channel]
    close $channel
}
puts "rc_correlation: [dict size $sample] sample nets, [dict size $misses] with sign-off misses, written to $rc(out)"
