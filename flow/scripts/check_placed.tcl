# ==============================================================================
# check_placed.tcl : Placed design: constraints, macros and supplies
# ==============================================================================

# Run in openroad from the project root with CHECK_DB, CHECK_SDC (the level's
# SDC files, read as the flow reads them) and CHECK_LIBS (slow Liberty files).
set failed 0
proc check {ok what detail} {
    puts [expr {$ok ? "PASS" : "FAIL"}]\ $what:\ $detail
    if {!$ok} {
        incr ::failed
    }
}

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Every object query of the SDC is recorded, so that one that matches nothing
# fails here instead of passing with a warning.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::sdc_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::sdc_COMMAND {*}$args]
        if {[llength $found] == 0} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
check [expr {[llength $::unmatched] == 0}] "constraints match" \
    "[llength $::unmatched] queries match nothing [lrange $::unmatched 0 4]"

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
foreach kind {-unconstrained_endpoints -no_clock -no_input_delay -multiple_clock -loops} {
    check [check_setup -verbose $kind] "check_setup $kind" "see the lines above for what it lists"
}

# ------------------------------------------------------------------------------
# Macros and cells
# ------------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [expr {int(round([[[ord::get_db] getTech] getManufacturingGrid]))}]
set illegal {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "$name is [$macro getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name leaves the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend illegal "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set second [$other getBBox]
        if {[$box xMax] > [$second xMin] && [$box xMin] < [$second xMax] &&
            [$box yMax] > [$second yMin] && [$box yMin] < [$second yMax]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
}
check [expr {[llength $macros] > 0 && [llength $illegal] == 0}] "macros" \
    "[llength $macros] placed, [llength $illegal] faults [lrange $illegal 0 3]"

set violations [check_placement -verbose]
if {$violations eq ""} {
    set violations 0
}
check [expr {$violations == 0}] "placement" "$violations placement violations"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check [expr {[llength $loose] == 0}] "supply pins" \
    "[llength $loose] supply pins on no supply net [lrange $loose 0 4]"

foreach net {VDD VSS} {
    set connected [expr {![catch {check_power_grid -net $net} message]}]
    check $connected "power grid $net" [expr {$connected ? "every shape reaches the grid" : $message}]
}

puts [expr {$failed ? "check_placed: $failed FAILED" : "check_placed: all passed"}]
if {$failed} {
    exit 1
}
