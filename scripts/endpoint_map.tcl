# ==============================================================================
# endpoint_map.tcl : Failing endpoints grouped by class
# ==============================================================================

# A class is the pair of register or port groups at the two ends of an
# endpoint's worst path: the hierarchy of the start and end pins with bit
# indices removed and the leaf instance reduced to its register's name.
proc endpoint_group {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
        regsub -all {\[[0-9]+\]} $name {} name
        return "port:$name"
    }
    set name [file dirname $name]
    regsub -all {\\} $name {} name
    regsub -all {\[[0-9]+\]} $name {} name
    regsub -all {\.} $name {/} name
    regsub -all {_[0-9]+_$} $name {} name
    regsub {\$[^/]*$} $name {} name
    regsub -all {_reg$} $name {} name
    return $name
}

proc write_endpoint_map {file delay title} {
    set paths [find_timing_paths -path_delay $delay -slack_max 0.0 -group_path_count 200000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    set classes [dict create]
    foreach path $paths {
        set slack [get_property $path slack]
        set from [endpoint_group [get_property $path startpoint]]
        set to   [endpoint_group [get_property $path endpoint]]
        set key "$from -> $to"
        if {![dict exists $classes $key]} {
            dict set classes $key [list 0 $slack 0.0]
        }
        lassign [dict get $classes $key] count worst total
        dict set classes $key [list [expr {$count + 1}] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
    }
    set rows {}
    dict for {key value} $classes {
        lappend rows [list $key {*}$value]
    }
    set rows [lsort -real -index 2 $rows]
    set channel [open $file w]
    puts $channel "# $title: [llength $paths] failing endpoints in [llength $rows] classes"
    puts $channel [format "%-9s %-9s %-10s %s" endpoints worst_ns total_ns class]
    foreach row $rows {
        lassign $row key count worst total
        puts $channel [format "%-9d %-9.3f %-10.3f %s" $count $worst $total $key]
    }
    close $channel
    return [llength $paths]
}
