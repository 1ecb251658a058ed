# ==============================================================================
# budget_table.tcl : Partition port budgets in all four positions
# ==============================================================================

# Run in sta from the project root, as make budget-table does: once with
# BUDGET_STEP=slow and once with BUDGET_STEP=fast on the flat netlists, each
# writing BUDGET_DATA, then once with BUDGET_STEP=table to write BUDGET_OUT.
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

proc finish {text} {
    puts "budget_table $::step: $text[expr {$::failed ? ": FAIL" : ": PASS"}]"
    exit [expr {$::failed ? 1 : 0}]
}

set step [setting BUDGET_STEP]
if {$step ni {slow fast table}} {
    check 0 inputs "BUDGET_STEP is '$step', expected slow, fast or table"
    finish "nothing done"
}

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------
# scan_en and test_mode are held by case analysis in mode func, and pos is
# tied, so they carry no path and stand in no group.
proc bits {name low high} {
    set names {}
    for {set i $low} {$i <= $high} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

set groups {}
for {set k 0} {$k < 4} {incr k} {
    set pins [bits smp_w_data [expr {48 * $k}] [expr {48 * $k + 47}]]
    lappend groups [list "sample in, group $k" input [linsert $pins end "smp_w_valid\[$k\]"]]
}
for {set k 0} {$k < 3} {incr k} {
    set pins [bits smp_e_data [expr {48 * $k}] [expr {48 * $k + 47}]]
    lappend groups [list "sample out, group $k" output [linsert $pins end "smp_e_valid\[$k\]"]]
}
lappend groups \
    {"transmit in"               input  {tx_w[*]}} \
    {"transmit out"              output {tx_e[*]}} \
    {"partial sum and count in"  input  {sum_w[*] cnt_w[*]}} \
    {"partial sum and count out" output {sum_e[*] cnt_e[*]}} \
    {"configuration"             input  {coarse[*] apod[*]}} \
    {"focusing bits"             input  {foc_bits[*]}} \
    {"delay status"              output {delay_sat[*]}} \
    {"reset"                     input  {rst_n}} \
    {"scan in"                   input  {scan_in[*]}} \
    {"scan out"                  output {scan_out[*]}}
set instances {u_part0 u_part1 u_part2 u_part3}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
proc format_ns {value {signed 0}} {
    return [format [expr {$signed ? "%+.3f" : "%.3f"}] $value]
}

proc row_line {widths row} {
    set cells {}
    foreach width $widths cell $row {
        lappend cells [format "%-*s" $width $cell]
    }
    return "   [string trimright [join $cells "  "]]"
}

# One row a line, columns padded to the widest entry
proc rst_table {title header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set i 0
        foreach cell $row {
            lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
            incr i
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list ".. table:: $title" "" "   $rule" [row_line $widths $header] "   $rule"]
    foreach row $rows {
        lappend lines [row_line $widths $row]
    }
    lappend lines "   $rule" ""
    return [join $lines "\n"]
}

if {$step eq "table"} {
    set out [setting BUDGET_OUT]
    set sources [setting BUDGET_DATA]
    set problems {}
    if {$out eq ""} {
        lappend problems "BUDGET_OUT is not set"
    }
    if {[llength $sources] != 2} {
        lappend problems "BUDGET_DATA names [llength $sources] files, expected the slow and the fast one"
    }
    foreach file $sources {
        if {![file exists $file]} {
            lappend problems "$file is missing"
        }
    }
    check [expr {[llength $problems] == 0}] inputs [expr {[llength $problems] ? [join $problems ", "] : $sources}]
    if {$failed} {
        finish "no table"
    }

    set data [dict create]
    foreach file $sources {
        set channel [open $file]
        foreach line [split [read $channel] "\n"] {
            if {$line eq "" || [string index $line 0] eq "#"} continue
            if {[catch {llength $line} count] || $count < 2} {
                check 0 "data" "unparsed line in $file: $line"
                continue
            }
            switch [lindex $line 0] {
                session  { dict set data [lindex $line 1] session [lindex $line 2] }
                budget   { dict set data [lindex $line 1] budget [lindex $line 2] [lrange $line 3 end] }
                position { dict set data [lindex $line 1] position [lindex $line 2] [lindex $line 3] [lrange $line 4 end] }
                mean     { dict set data [lindex $line 1] mean [lindex $line 2] [lindex $line 3] }
                default  { check 0 "data" "unparsed line in $file: $line" }
            }
        }
        close $channel
    }
    foreach corner {slow fast} {
        set complete [expr {[dict exists $data $corner session] && [dict exists $data $corner position]}]
        if {$complete} {
            foreach group $groups {
                foreach instance $instances {
                    if {![dict exists $data $corner position [lindex $group 0] $instance]} {
                        set complete 0
                    }
                }
            }
        }
        check $complete "data $corner" [expr {$complete ? "every group in every position" : "groups or positions missing"}]
    }
    if {$failed} {
        finish "data incomplete"
    }

    # One table a check: outside time and inside slack in each position
    set misses 0
    set tables {}
    foreach corner {slow fast} check_name {setup hold} {
        set rows {}
        foreach group $groups {
            lassign $group name direction
            lassign [dict get $data $corner budget $name] outside_budget inside_budget
            set row [list $name $direction [format_ns $outside_budget]]
            if {$corner eq "slow"} {
                lappend row [format_ns $inside_budget]
            }
            set missed {}
            foreach instance $instances {
                lassign [dict get $data $corner position $name $instance] state outside inside margin
                if {$state ne "timed"} {
                    lappend row $state
                    continue
                }
                lappend row "[format_ns $outside] / [format_ns $inside 1]"
                if {$margin < 0.0} {
                    lappend missed "$instance outside"
                }
                if {$inside < 0.0} {
                    lappend missed "$instance inside"
                }
            }
            if {[llength $missed]} {
                incr misses
                lappend row "MISS: [join $missed ", "]"
            } else {
                lappend row met
            }
            lappend rows $row
        }
        set header [list "Port group" "Dir" [expr {$corner eq "slow" ? "Outside max, ns" : "Outside min, ns"}]]
        if {$corner eq "slow"} {
            lappend header "Inside, ns"
        }
        lappend tables [rst_table "Port budgets, $check_name, mode func, corner $corner" \
            [concat $header $instances Result] $rows]
    }

    set sessions {}
    foreach corner {slow fast} {
        lappend sessions "- $corner: [dict get $data $corner session]"
    }
    set means {}
    foreach corner {slow fast} {
        set figures {}
        foreach instance $instances {
            lappend figures "[format_ns [dict get $data $corner mean $instance]] ns ($instance)"
        }
        lappend means "- $corner: [join $figures ", "]"
    }

    file mkdir [file dirname $out]
    set channel [open $out w]
    puts $channel [string trim [subst {
.. ==========================================================================
.. [file tail $out] : Port budgets of rxbf_part in the four positions
.. ==========================================================================

.. Generated by scripts/budget_table.tcl through make budget-table, not for editing.

=========================
rxbf_part Port Budgets
=========================

1 Budgets
=========

Each port group of the partition is listed below with its budget from the
partition's constraints, as the delay outside against the mean clock arrival
at the partition's registers, and with what flat timing across both levels
finds in each position. The outside time runs from the clock edge to the
first cell pin inside the partition for an input, and from the last cell pin
inside to the capture edge for an output, with the setup uncertainty counted
outside. The inside slack is what the partition's own paths leave against the
budget. A path that passes through to an east pin is judged inside from the
budget of its west pin to that of its east pin, the crossing of 0.119 of the period. Both
figures come from the worst path through each pin, and each cell gives the
worst pin of the group, as outside time and inside slack in ns. A group
misses when the outside time exceeds its budget, or the inside slack is
negative, in any position. Pins that are tied at the top, or whose net
carries a constant from a tied pin further west, or that are left open,
carry no path. ``scan_en`` and ``test_mode`` are held by case analysis in
mode func and ``pos`` is tied, so they have no row.

[lindex $tables 0]
For hold the top must take at least the minimum outside time, which is 0 for
every group, and the inside slack is the hold slack that the partition
leaves when a signal arrives at the mean clock arrival, or for an output,
when the capture edge is at the mean clock arrival.

[lindex $tables 1]
$misses port groups miss their budget in setup or hold.

The tables time mode func. In mode shift the partition's constraints give
``scan_in`` the 40 ns shift period less its 1.2 ns setup uncertainty and the
1.85 ns that the partition keeps, so the top may take 36.95 ns, and give
``scan_en`` and ``scan_out`` half the period, 20 ns, on each side. The top's
shift constraints put its scan ports at 20 ns, so every position leaves the
wire from the south edge more than 15 ns. ``make flat-timing`` times every
path across the partition boundary in mode shift, at both corners.

2 Sources
=========

The flat timing sessions are listed below.

[join $sessions "\n"]

The mean clock arrival at each partition's registers is listed below.

[join $means "\n"]
    }]]
    close $channel
    check [expr {$misses == 0}] groups "$misses port groups miss their budget in setup or hold"
    finish "table in $out"
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set corner     $step
set netlists   [setting BUDGET_NETLISTS]
set libs       [setting BUDGET_LIBS]
set top_sdc    [setting BUDGET_SDC]
set part_sdc   [setting BUDGET_PART_SDC]
set spef       [setting BUDGET_SPEF]
set part_spef  [setting BUDGET_PART_SPEF]
set data_file  [setting BUDGET_DATA]

set problems {}
foreach {name value} [list BUDGET_NETLISTS $netlists BUDGET_LIBS $libs BUDGET_SDC $top_sdc \
                          BUDGET_PART_SDC $part_sdc BUDGET_SPEF $spef BUDGET_PART_SPEF $part_spef \
                          BUDGET_DATA $data_file] {
    if {$value eq ""} {
        lappend problems "$name is not set"
    }
}
foreach file [concat $netlists $libs $top_sdc $part_sdc $spef $part_spef] {
    if {![file exists $file]} {
        lappend problems "$file is missing"
    }
}
foreach lib $libs {
    if {![string match *_${corner}_* [file tail $lib]]} {
        lappend problems "[file tail $lib] is not a $corner Liberty file"
    }
}
check [expr {[llength $problems] == 0}] inputs \
    [expr {[llength $problems] ? [join $problems ", "] : "[llength $netlists] netlists, [llength $libs] Liberty files"}]
if {$failed} {
    finish "inputs incomplete"
}

# ------------------------------------------------------------------------------
# Budgets from the partition's constraints
# ------------------------------------------------------------------------------
# Read as the flow reads them for timing repair (scripts/port_budgets.tcl),
# so the budgets are the ones that the partition was built and signed off
# with.
source scripts/port_budgets.tcl
set budget_error [catch {::port_budgets::from_sdc $part_sdc func} budgets]
check [expr {!$budget_error}] "partition constraints" [expr {$budget_error ? $budgets : $part_sdc}]
if {$budget_error} {
    finish "partition constraints unreadable"
}
set period      [dict get $budgets period]
set uncertainty [dict get $budgets uncertainty]
set records     [dict get $budgets records]
check 1 "partition clock" "period $period ns, uncertainty $uncertainty"

proc port_budget {port kind side} {
    return [::port_budgets::budget $::records $port $kind $side]
}

# ------------------------------------------------------------------------------
# Flat design
# ------------------------------------------------------------------------------
foreach lib $libs {
    read_liberty $lib
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design rxbf_top

set found [lsort [lmap cell [get_cells -quiet -filter "ref_name == rxbf_part" *] {get_full_name $cell}]]
check [expr {$found eq $instances}] "partition instances" "[llength $found] instances of rxbf_part: $found"

set read_error [catch {
    read_spef $spef
    foreach instance $instances {
        read_spef -path $instance $part_spef
    }
} message]
check [expr {!$read_error}] "SPEF read" [expr {$read_error ? $message : "$spef, $part_spef in each partition"}]
if {$failed} {
    finish "design incomplete"
}

set ::clock_tree_built 1
set ::env(RXBF_MODE) func
foreach sdc $top_sdc {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Mean clock arrival in each position
# ------------------------------------------------------------------------------
# SRAM clock pins are no sinks of the register tree, as in the constraints.
set memories {}
foreach cell [get_lib_cells -quiet */*] {
    if {[get_property $cell is_memory]} {
        lappend memories [get_name $cell]
    }
}
set latencies [::clock_arrival::latencies $memories]
set mean [dict create]
foreach instance $instances {
    set sum 0.0
    set count 0
    if {[dict exists $latencies clk]} {
        dict for {pin corners} [dict get $latencies clk] {
            if {![string match $instance/* [get_full_name $pin]]} continue
            foreach time [dict values $corners] {
                set sum [expr {$sum + $time}]
                incr count
            }
        }
    }
    check [expr {$count > 0}] "clock arrival $instance" "$count register clock pins"
    if {$count} {
        dict set mean $instance [sta::time_sta_ui [expr {$sum / $count}]]
    }
}
if {$failed} {
    finish "no clock arrival"
}

# ------------------------------------------------------------------------------
# Paths through each pin
# ------------------------------------------------------------------------------
# A pin is tied when its net carries a constant (a tie cell at the top, or
# one behind a feedthrough of another instance), and open when no cell pin
# outside the instance is on its net.
proc pin_state {pin instance} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1 || $net eq "NULL"} {
        return open
    }
    set state open
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[get_property $other is_hierarchical]} continue
        if {[sta::pin_sim_logic_value $other] in {0 1}} {
            set state tied
            break
        }
        if {![string match $instance/* [get_full_name $other]]} {
            set state live
        }
    }
    $pins finish
    return $state
}

# The ports of the instance by which a path crosses between a cell pin
# inside and its neighbour outside. A port's own net inside carries its
# name, which settles it where one net outside meets several ports (a top
# register that drives a sample pin and a scan input). Otherwise the ports on
# the neighbour's net are taken, or else those on the whole connection.
proc instance_ports {point neighbour instance direction} {
    set inner [get_nets -quiet -of_objects [get_property $point pin]]
    if {[llength $inner] == 1 && $inner ne "NULL"} {
        set name [get_full_name $inner]
        if {[string match $instance/* $name]} {
            set port [string range $name [string length $instance/] end]
            set pin [get_pins -quiet $instance/$port]
            if {[llength $pin] == 1 && [get_property $pin direction] eq $direction} {
                return [list $port]
            }
        }
    }
    set found {}
    set net [get_nets -quiet -of_objects [get_property $neighbour pin]]
    if {[llength $net] == 1 && $net ne "NULL"} {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin is_hierarchical] && [string match $instance/* [get_full_name $pin]]
                && [get_property $pin direction] eq $direction} {
                lappend found [get_name $pin]
            }
        }
    }
    if {[llength $found]} {
        return $found
    }
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {[llength $net] != 1 || $net eq "NULL"} {
        return {}
    }
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[get_property $pin is_hierarchical] && [string match $instance/* [get_full_name $pin]]
            && [get_property $pin direction] eq $direction} {
            lappend found [get_name $pin]
        }
    }
    $pins finish
    return [lsort -unique $found]
}

# Where one net leaves by several ports, the one with the largest delay
# outside is taken, which leaves the least inside.
proc tightest_port {ports kind delay} {
    set chosen ""
    set chosen_value ""
    foreach port $ports {
        set value [port_budget $port $kind $delay]
        if {$value ne "" && ($chosen eq "" || $value > $chosen_value)} {
            set chosen $port
            set chosen_value $value
        }
    }
    return $chosen
}

# The worst path through the pin, cut where it enters and leaves the
# instance: its slack, the arrivals at the first and last cell pin inside,
# and the ports that it enters and leaves by (empty where the path starts or
# ends inside).
proc inside_segment {pin instance direction delay} {
    set paths [find_timing_paths -through $pin -path_delay $delay]
    if {[llength $paths] == 0} {
        return {}
    }
    set points [get_property $paths points]
    set count [llength $points]
    set inside [lmap point $points {string match $instance/* [get_full_name [get_property $point pin]]}]
    set entry -1
    set exit -1
    for {set i 0} {$i < $count} {incr i} {
        if {![lindex $inside $i]} continue
        if {$i > 0 && ![lindex $inside [expr {$i - 1}]]} {
            set entry $i
        }
        if {$direction eq "output" && $i + 1 < $count && ![lindex $inside [expr {$i + 1}]]} {
            set exit $i
            break
        }
    }
    if {$direction eq "input" && $entry >= 0} {
        for {set i $entry} {$i + 1 < $count} {incr i} {
            if {![lindex $inside [expr {$i + 1}]]} {
                set exit $i
                break
            }
        }
    }
    if {($direction eq "input" && $entry < 0) || ($direction eq "output" && $exit < 0)} {
        error "the path through [get_full_name $pin] does not cross it"
    }
    set first [expr {$entry < 0 ? 0 : $entry}]
    set last  [expr {$exit < 0 ? $count - 1 : $exit}]
    set entry_port ""
    set exit_port ""
    if {$direction eq "input"} {
        set entry_port [get_name $pin]
    } elseif {$entry >= 0} {
        set ports [instance_ports [lindex $points $entry] [lindex $points [expr {$entry - 1}]] $instance input]
        set entry_port [tightest_port $ports input $delay]
    }
    if {$direction eq "output"} {
        set exit_port [get_name $pin]
    } elseif {$exit >= 0} {
        set ports [instance_ports [lindex $points $exit] [lindex $points [expr {$exit + 1}]] $instance output]
        set exit_port [tightest_port $ports output $delay]
    }
    if {($entry >= 0 && $entry_port eq "") || ($exit >= 0 && $exit_port eq "")} {
        error "no port of $instance found where the path through [get_full_name $pin] crosses"
    }
    return [list [get_property $paths slack] \
                [get_property [lindex $points $first] arrival] [get_property [lindex $points $last] arrival] \
                $entry_port $exit_port]
}

set delay [expr {$corner eq "slow" ? "max" : "min"}]
set setup_uncertainty [dict get $uncertainty setup]
set hold_uncertainty  [dict get $uncertainty hold]
set required [expr {$period - $setup_uncertainty}]
file mkdir [file dirname $data_file]
set channel [open $data_file w]
puts $channel "# budget_table $corner from $netlists"
puts $channel [list session $corner "mode func, $delay delays, [join [lmap lib $libs {file tail $lib}] ", "], SPEF $spef and $part_spef"]
foreach instance $instances {
    puts $channel [list mean $corner $instance [dict get $mean $instance]]
}

foreach group $groups {
    lassign $group name direction patterns
    set ports {}
    foreach pattern $patterns {
        foreach pin [get_pins -quiet u_part0/$pattern] {
            lappend ports [get_name $pin]
        }
    }
    set ports [lsort -unique $ports]

    # Budget of the group, the tightest of its ports
    set outside_budget ""
    foreach port $ports {
        set value [port_budget $port $direction $delay]
        if {$value eq ""} {
            check 0 "budget $name" "$port has no $direction delay -$delay in the partition's constraints"
            continue
        }
        if {$outside_budget eq "" || ($delay eq "max" && $value < $outside_budget)
                                  || ($delay eq "min" && $value > $outside_budget)} {
            set outside_budget $value
        }
    }
    if {$outside_budget eq ""} {
        check 0 "budget $name" "no port of $patterns found"
        continue
    }
    set inside_budget ""

    set timed 0
    foreach instance $instances {
        set outside ""
        set inside ""
        set margin ""
        set states {}
        set untimed {}
        foreach port $ports {
            set pin [get_pins $instance/$port]
            set state [pin_state $pin $instance]
            dict incr states $state
            if {$state ne "live"} continue
            set budget [port_budget $port $direction $delay]
            if {[catch {inside_segment $pin $instance $direction $delay} found]} {
                check 0 "crossing $name $instance" $found
                continue
            }
            if {[llength $found] == 0} {
                lappend untimed $port
                continue
            }
            lassign $found slack first last entry_port exit_port
            set clock [dict get $mean $instance]

            # The part inside is judged from the budget of the port that the
            # path enters by to that of the port that it leaves by, or from
            # and to the register inside.
            set leaving $last
            set pin_budget $required
            if {$entry_port ne ""} {
                set entry_budget [port_budget $entry_port input $delay]
                set leaving [expr {$clock + $entry_budget + $last - $first}]
                set pin_budget [expr {$pin_budget - $entry_budget}]
            }
            if {$exit_port ne ""} {
                set exit_budget [port_budget $exit_port output $delay]
                set pin_budget [expr {$pin_budget - $exit_budget}]
            }
            if {$delay eq "max"} {
                set limit [expr {$exit_port ne "" ? $required + $clock - $exit_budget : $last + $slack}]
                set pin_inside [expr {$limit - $leaving}]
            } else {
                set limit [expr {$exit_port ne "" ? $clock + $hold_uncertainty - $exit_budget : $last - $slack}]
                set pin_inside [expr {$leaving - $limit}]
            }

            # Outside, from the clock edge to the input, or from the output
            # to the capture edge
            if {$direction eq "input"} {
                set time [expr {$first - $clock}]
            } elseif {$delay eq "max"} {
                set time [expr {$required + $clock - ($last + $slack)}]
            } else {
                set time [expr {$clock + $hold_uncertainty - ($last - $slack)}]
            }
            if {$delay eq "max"} {
                set pin_margin [expr {$budget - $time}]
            } else {
                set pin_margin [expr {$time - $budget}]
            }
            if {$outside eq "" || ($delay eq "max" && $time > $outside) || ($delay eq "min" && $time < $outside)} {
                set outside $time
            }
            if {$inside eq "" || $pin_inside < $inside} {
                set inside $pin_inside
            }
            if {$margin eq "" || $pin_margin < $margin} {
                set margin $pin_margin
            }
            if {$inside_budget eq "" || $pin_budget < $inside_budget} {
                set inside_budget $pin_budget
            }
        }
        if {[llength $untimed]} {
            check 0 "paths $name $instance" "[llength $untimed] connected pins with no $delay path: [lrange $untimed 0 4]"
        }
        if {$outside ne ""} {
            incr timed
            puts $channel [list position $corner $name $instance timed $outside $inside $margin]
            puts [format "%-26s %-8s outside %7.3f ns  inside %+7.3f ns  margin %+7.3f ns  %s" \
                $name $instance $outside $inside $margin $states]
        } else {
            set state [expr {[dict exists $states tied] ? "tied" : "open"}]
            puts $channel [list position $corner $name $instance $state]
            puts [format "%-26s %-8s %s  %s" $name $instance $state $states]
        }
    }
    puts $channel [list budget $corner $name $outside_budget $inside_budget]
    check [expr {$timed > 0}] "paths $name" "timed in $timed positions"
}
close $channel
finish "data in $data_file"
