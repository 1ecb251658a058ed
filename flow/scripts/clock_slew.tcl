# ==============================================================================
# clock_slew.tcl : Worst clock-pin slew of a routed level
# ==============================================================================

# One corner a session, with the flow's extraction. Sign-off limits the slew
# at every clock pin to 150 ps, at each corner.
set corner $::env(SLEW_CORNER)
set kit    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set srams  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set limit  0.150

switch $corner {
    slow { set cells slow_1p08V_125C; set memory slow_1p08V_125C }
    fast { set cells fast_1p32V_m40C; set memory fast_1p32V_m55C }
    typ  { set cells typ_1p20V_25C;   set memory typ_1p20V_25C }
    default { error "SLEW_CORNER is $corner, expected slow, typ or fast" }
}
read_liberty $kit/sg13g2_stdcell_$cells.lib
foreach macro $::env(SLEW_MACROS) {
    read_liberty $srams/${macro}_$memory.lib
}
if {[info exists ::env(SLEW_VIEWS)] && $::env(SLEW_VIEWS) ne ""} {
    read_liberty $::env(SLEW_VIEWS)/rxbf_part_$corner.lib
}
read_db $::env(SLEW_DB)
read_sdc $::env(SLEW_SDC)
read_spef $::env(SLEW_SPEF)
set_propagated_clock [all_clocks]

# clock pins of registers, clock gates and macros
set worst 0.0
set worst_pin ""
set over 0
set pins 0
set offenders {}
foreach pin [get_pins -hierarchical * -filter "is_clock == 1 && direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} continue
    incr pins
    if {$slew > $limit} {
        incr over
        lappend offenders [list $slew [get_full_name $pin]]
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
if {$pins == 0} {
    error "clock_slew: no clock pin has a slew"
}
foreach offender [lrange [lsort -real -decreasing -index 0 $offenders] 0 9] {
    puts [format "clock_slew %s: %.1f ps at %s" $corner [expr {[lindex $offender 0] * 1000.0}] [lindex $offender 1]]
}
puts [format "clock_slew %s: worst %.1f ps at %s, %d of %d clock pins over %.0f ps" \
          $corner [expr {$worst * 1000.0}] $worst_pin $over $pins [expr {$limit * 1000.0}]]
if {$over > 0} {
    puts "clock_slew $corner: FAIL"
    exit 1
}
