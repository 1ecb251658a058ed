# ==============================================================================
# port_budgets.tcl : Port budgets read from the partition's constraints
# ==============================================================================

# Sourced by scripts/budget_table.tcl, which judges the budgets by flat
# timing, and by flow/scripts/hold_budget.tcl, which holds the top to them in
# timing repair, so that both read the same figures.
#
# The partition's SDC is evaluated in an interpreter of its own, in which the
# constraint commands only record their values, so the budgets are the ones
# that the partition was built and signed off with.
namespace eval ::port_budgets {}

# Reads the SDC files in the given mode (the value of RXBF_MODE while they
# are read). Returns a dict with period and uncertainty (setup and hold) of
# the clock, late_derate (the late cell delay derate, 1.0 if none), records
# (one {kind side value ports} each for set_input_delay and
# set_output_delay) and cased (the ports under set_case_analysis).
# Raises an error if a file cannot be read or a clock figure is missing.
proc ::port_budgets::from_sdc {files mode} {
    set reader [interp create]
    $reader eval [list set ::budget_mode $mode]
    $reader eval {
        set ::budget_records {}
        set ::budget_cased {}
        set ::period ""
        set ::uncertainty [dict create]
        set ::late_derate 1.0

        proc option {arguments name} {
            set index [lsearch -exact $arguments $name]
            return [expr {$index < 0 ? "" : [lindex $arguments [expr {$index + 1}]]}]
        }
        proc create_clock {args} {
            set ::period [option $args -period]
        }
        proc set_clock_uncertainty {args} {
            foreach side {setup hold} {
                if {"-$side" in $args} {
                    dict set ::uncertainty $side [lindex $args [expr {[lsearch -exact $args -$side] + 1}]]
                }
            }
        }
        proc record {kind arguments} {
            set side [expr {"-min" in $arguments ? "min" : "max"}]
            set value ""
            set ports [lindex $arguments end]
            set skip 0
            foreach word [lrange $arguments 0 end-1] {
                if {$skip} {
                    set skip 0
                } elseif {$word in {-clock -reference_pin -clock_fall}} {
                    set skip [expr {$word ne "-clock_fall"}]
                } elseif {$word ni {-max -min -add_delay}} {
                    set value $word
                }
            }
            if {![string is double -strict $value]} {
                error "$kind with no delay value: $arguments"
            }
            lappend ::budget_records [list $kind $side $value $ports]
        }
        proc set_input_delay {args} {
            record input $args
        }
        proc set_output_delay {args} {
            record output $args
        }
        proc set_case_analysis {value ports} {
            lappend ::budget_cased {*}$ports
        }
        proc get_ports {patterns} {
            return [concat {*}$patterns]
        }
        proc get_clocks {names} {
            return $names
        }
        proc get_property {object property} {
            if {$property ne "period"} {
                error "get_property $property is not read here"
            }
            return $::period
        }
        proc all_inputs {} {
            return {}
        }
        proc all_outputs {} {
            return {}
        }
        proc at_mean_arrival {clock} {
            return [list -clock $clock]
        }
        proc set_timing_derate {args} {
            if {"-late" in $args && "-cell_delay" in $args} {
                foreach word $args {
                    if {[string is double -strict $word]} {
                        set ::late_derate $word
                    }
                }
            }
        }
        foreach command {set_driving_cell set_load
                         set_multicycle_path set_false_path set_max_delay} {
            proc $command {args} {}
        }
        rename source {}
        proc source {file} {
            if {$file eq "/opt/signoff/sdc.tcl"} {
                return
            }
            set channel [open $file]
            set text [read $channel]
            close $channel
            uplevel #0 $text
        }
    }

    # The environment is the process's, shared with the calling interpreter,
    # so the mode is set only while the files are read.
    set saved [expr {[info exists ::env(RXBF_MODE)] ? [list $::env(RXBF_MODE)] : {}}]
    set ::env(RXBF_MODE) $mode
    set failed [catch {
        foreach file $files {
            $reader eval [list source $file]
        }
    } message]
    if {[llength $saved]} {
        set ::env(RXBF_MODE) [lindex $saved 0]
    } else {
        unset ::env(RXBF_MODE)
    }
    if {$failed} {
        interp delete $reader
        error "port_budgets: $files: $message"
    }
    set result [dict create \
        period      [$reader eval {set ::period}] \
        uncertainty [$reader eval {set ::uncertainty}] \
        late_derate [$reader eval {set ::late_derate}] \
        records     [$reader eval {set ::budget_records}] \
        cased       [$reader eval {set ::budget_cased}]]
    interp delete $reader
    if {[dict get $result period] eq "" || ![dict exists $result uncertainty setup]
        || ![dict exists $result uncertainty hold]} {
        error "port_budgets: $files give no clock period and uncertainty\
               (period '[dict get $result period]', uncertainty [dict get $result uncertainty])"
    }
    return $result
}

# Whether a name matches one of the patterns of a constraint
proc ::port_budgets::matches {patterns port} {
    foreach pattern $patterns {
        if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
            return 1
        }
    }
    return 0
}

# The delay of a port (kind input or output, side max or min), or "" if no
# constraint names it. The last constraint that names a port sets it, as in
# the tool.
proc ::port_budgets::budget {records port kind side} {
    set found ""
    foreach record $records {
        lassign $record record_kind record_side value patterns
        if {$record_kind eq $kind && $record_side eq $side && [matches $patterns $port]} {
            set found $value
        }
    }
    return $found
}
