# ==============================================================================
# eco.tcl : Electrical and timing repair on the routed top
# ==============================================================================

# Run as 'openroad -exit -no_init flow/scripts/eco.tcl' with the ECO_
# settings below. Misses are found with the flow's own extraction scaled to
# sign-off's corners, only their nets and paths are repaired, and the
# touched nets are routed again.

# extract_parasitics rewrites the block's wires (tx_out[63] went from 23
# wire entries to 5), after which detailed_route stops with DRT-1010 on
# non-orthogonal wires. The script therefore extracts in a second session
# of its own, which ECO_EXTRACT_SPEF selects.
set script [file normalize [info script]]
if {[info exists ::env(ECO_EXTRACT_SPEF)]} {
    read_db $::env(ECO_EXTRACT_DB)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
    write_spef $::env(ECO_EXTRACT_SPEF)
    exit
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "eco: $name is not set"
    }
    return $default
}

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2

set eco(db_in)      [setting ECO_DB_IN]
set eco(db_out)     [setting ECO_DB_OUT]
set eco(sdc)        [setting ECO_SDC]
set eco(slow_libs)  [setting ECO_SLOW_LIBS]
set eco(fast_libs)  [setting ECO_FAST_LIBS]
set eco(spef)       [setting ECO_SPEF none]
set eco(signoff)    [setting ECO_SIGNOFF_SPEF none]
set eco(rules)      [setting ECO_RCX_RULES $kit/rcx_patterns.rules]
set eco(slow_scale) [setting ECO_SLOW_CAP_SCALE 1.12]
set eco(fast_scale) [setting ECO_FAST_CAP_SCALE 0.88]
set eco(margin)     [setting ECO_MARGIN 10]
# Flat timing of both netlists read setup 0.037 ns and hold 0.026 ns worse
# than this repair's own figures on run T15 (the partitions' registers move
# the mean clock arrival that the port budgets count from), so both margins
# cover that.
set eco(setup_margin) [setting ECO_SETUP_MARGIN 0.06]
set eco(hold_margin)  [setting ECO_HOLD_MARGIN 0.06]
set eco(threads)    [setting ECO_THREADS 8]
set eco(buffer)     [setting ECO_PORT_BUFFER sg13g2_buf_2]
set eco(fill_cells) [setting ECO_FILL_CELLS "sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8"]
set eco(out)        [file rootname $eco(db_out)]_eco

foreach file [concat $eco(db_in) $eco(sdc) $eco(slow_libs) $eco(fast_libs) $eco(rules) \
                  [lsearch -all -inline -not -exact [list $eco(spef) $eco(signoff)] none]] {
    if {![file exists $file]} {
        error "eco: $file is missing"
    }
}
file mkdir [file dirname $eco(db_out)] $eco(out)
set_thread_count $eco(threads)
set started [clock seconds]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
define_corners slow fast
foreach lib $eco(slow_libs) {
    read_liberty -corner slow $lib
}
foreach lib $eco(fast_libs) {
    read_liberty -corner fast $lib
}
read_db $eco(db_in)
read_sdc $eco(sdc)
set_propagated_clock [all_clocks]
source $kit/setRC.tcl

# Every hold figure below, before and after, counts the partition outputs at
# their hold budget.
source $::env(RXBF_ROOT)/flow/scripts/hold_budget.tcl
set block [ord::get_db_block]

# The resizer sizes new wires with set_wire_rc, not with the SPEF. These
# are the layer values fitted to sign-off's slow extraction (RC Correlation
# of the Top, section 4): Metal5 for horizontal runs, Metal4 for vertical,
# and the fast corner's capacitance at 0.88/1.12 of the slow one.
set_wire_rc -signal -corner slow -h_resistance 4.50E-04 -h_capacitance 2.14E-04 \
    -v_resistance 3.49E-04 -v_capacitance 9.57E-05
set_wire_rc -signal -corner fast -h_resistance 4.50E-04 -h_capacitance 1.68E-04 \
    -v_resistance 3.49E-04 -v_capacitance 7.52E-05

# ------------------------------------------------------------------------------
# Procedures for the checks before and after
# ------------------------------------------------------------------------------
# Extraction with the platform's rules, or the flow's own SPEF of the input
# database (ECO_SPEF), read at each corner with its capacitance scaled in
# *C_UNIT, which is how sign-off writes its SPEF.
proc read_extracted {tag database} {
    set spef $::eco(out)/$tag.spef
    if {$tag eq "before" && $::eco(spef) ne "none"} {
        set spef $::eco(spef)
    } else {
        exec env ECO_EXTRACT_DB=$database ECO_EXTRACT_SPEF=$spef ECO_RCX_RULES=$::eco(rules) \
            openroad -exit -no_init -threads $::eco(threads) $::script >& $::eco(out)/$tag.extract.log
    }
    set channel [open $spef r]
    set text [read $channel]
    close $channel
    foreach {corner scale} [list slow $::eco(slow_scale) fast $::eco(fast_scale)] {
        if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
            error "eco: $tag.spef has no '*C_UNIT 1 PF' line"
        }
        set channel [open $::eco(out)/${tag}_$corner.spef w]
        puts -nonewline $channel $scaled
        close $channel
        read_spef -corner $corner $::eco(out)/${tag}_$corner.spef
    }
}

# Sign-off's own SPEF names its divider '|' while its names use '/'.
proc read_signoff_spef {} {
    set divider [lindex [exec grep -m1 DIVIDER $::eco(signoff)] 1]
    sta::set_path_divider $divider
    read_spef -corner slow $::eco(signoff)
    sta::set_path_divider /
}

# Capacitance limits of the standard cells' outputs, from the slow Liberty
proc cell_output_limits {} {
    set limits [dict create]
    foreach lib $::eco(slow_libs) {
        if {![string match *stdcell* [file tail $lib]]} continue
        set channel [open $lib r]
        set cell ""
        set pin ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
                set pin ""
            } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
                dict set limits $cell/$pin [expr {$value * 1e-12}]
            }
        }
        close $channel
    }
    if {[dict size $limits] == 0} {
        error "eco: no output capacitance limits in the slow standard-cell Liberty"
    }
    return $limits
}
set eco(cell_limits) [cell_output_limits]

# Pins over the slew and capacitance limits at the slow corner, and drivers
# over the fanout limit with antenna diodes not counted, as sign-off counts.
proc misses {} {
    set found {max_slew {} max_capacitance {} max_fanout {}}
    foreach kind {max_slew max_capacitance max_fanout} {
        sta::redirect_string_begin
        report_check_types -scenes slow -$kind -violators -max_count 100000 -no_line_splits -digits 4
        set text [sta::redirect_string_end]
        foreach line [split $text \n] {
            if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S*\s*\(VIOLATED\)$} $line -> pin limit value]} {
                if {[string match *VIOLATED* $line]} {
                    error "eco: cannot read '$line'"
                }
                continue
            }
            if {$kind eq "max_fanout"} {
                set loads 0
                foreach sink [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==input"] {
                    set master [[sta::sta_to_db_inst [$sink instance]] getMaster]
                    if {[$master getType] ne "CORE_ANTENNACELL"} {
                        incr loads
                    }
                }
                incr loads [llength [get_ports -quiet -of_objects [get_nets -of_objects [get_pins $pin]]]]
                if {$loads <= $limit} continue
            }
            dict set found $kind $pin 1
        }
    }

    # report_check_types compares the smaller of the rise and fall loads
    # with the limit and sign-off the larger, so u_reg_file/_194_/Y of run
    # T17 read 300.0 fF here and 300.2 fF at sign-off. Each standard-cell
    # output is compared at its larger load too.
    foreach name [cell_outputs_over 1.0] {
        dict set found max_capacitance $name 1
    }
    return $found
}

# Standard-cell outputs whose larger load is over a share of their limit
proc cell_outputs_over {share} {
    set pins {}
    set scene [sta::find_scene slow]
    set smallest [expr {[tcl::mathfunc::min {*}[dict values $::eco(cell_limits)]] * $share}]
    foreach net [get_nets -hierarchical *] {
        set load [$net capacitance $scene max]
        if {$load < $smallest} continue
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set name [get_full_name $pin]
            set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
            set key [$master getName]/[lindex [split $name /] end]
            if {[dict exists $::eco(cell_limits) $key] && $load > [dict get $::eco(cell_limits) $key] * $share} {
                lappend pins $name
            }
        }
    }
    return $pins
}

proc miss_nets {found} {
    set nets {}
    foreach kind {max_slew max_capacitance max_fanout} {
        foreach pin [dict keys [dict get $found $kind]] {
            set object [get_pins -quiet $pin]
            if {$object eq ""} {
                set object [get_ports $pin]
            }
            dict set nets [get_full_name [get_nets -of_objects $object]] 1
        }
    }
    return [dict keys $nets]
}

proc timing {} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    list \
        [sta::worst_slack_scene $slow max] [sta::total_negative_slack_scene_cmd $slow max] \
        [sta::worst_slack_scene $fast min] [sta::total_negative_slack_scene_cmd $fast min] \
        [sta::worst_slack_scene $slow min] [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]
}

proc summary {tag source found times} {
    set counts [lmap kind {max_slew max_capacitance max_fanout} { dict size [dict get $found $kind] }]
    set line [format "eco: %-6s %-9s slew %3d  capacitance %3d  fanout %3d" $tag $source {*}$counts]
    if {[llength $times]} {
        lassign $times setup tns hold hold_tns slow_hold setup_ends hold_ends
        append line [format "  setup %.3f ns (TNS %.2f, %d ends)  hold fast %.3f ns  hold slow %.3f ns (%d ends)" \
            [expr {$setup * 1e9}] [expr {$tns * 1e9}] $setup_ends [expr {$hold * 1e9}] [expr {$slow_hold * 1e9}] $hold_ends]
    }
    puts $line
    lappend ::eco(summary) $line
}

# ------------------------------------------------------------------------------
# Misses before
# ------------------------------------------------------------------------------
set eco(summary) {}
if {$eco(signoff) ne "none"} {
    read_signoff_spef
    summary before sign-off [misses] {}
}

read_extracted before $eco(db_in)
report_parasitic_annotation
# The input ports' minimum delays from the mean clock arrival over both
# levels, on this extraction (hold_budget.tcl)
::hold_ports_to_flat_reference $::budget_parts
set found [misses]
set before_times [timing]
summary before extracted $found $before_times
# The figures before this round, for the verdict of a later round.
set channel [open $eco(out)/before_times.txt w]
puts $channel $before_times
close $channel
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators -no_line_splits > $eco(out)/before_checks.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} > $eco(out)/before_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} > $eco(out)/before_hold.rpt

# A standard-cell output within 1% of its limit is repaired too, because the
# reroute around it can add the last femtofarads (run T18's ECO took
# u_reg_file/_194_/Y from 300.0 to 300.2 fF).
set near_cells 0
foreach name [cell_outputs_over 0.99] {
    if {[dict exists [dict get $found max_capacitance] $name]} continue
    dict set found max_capacitance $name 1
    incr near_cells
}
puts "eco: $near_cells cell outputs within 1% of their capacitance limit"
set targets [miss_nets $found]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# SRAM clocks
# ------------------------------------------------------------------------------
# A law SRAM's read takes 5.5 ns of the 6.25 ns at the slow corner, so its
# clock must not arrive after the word registers'. post_cts.tcl hangs each
# SRAM clock pin on the earliest leaf near it by the placement estimate,
# and in run T47 u_law_sram2 came out 0.07 ns after the registers of
# g_word[1] once routed, so its read missed by 0.08 ns. An SRAM whose read
# is under the setup margin moves from its leaf net up to the net ahead of
# the leaf's buffer, which arrives earlier by that buffer's delay. Its inputs
# gain hold from that and lose setup, where they have nanoseconds to spare.
# The net ahead spans several leaves, and in run T48 the move left
# u_law_sram3's clock pin at 195 ps of slew at the slow corner, over the
# 150 ps limit, so a pin moves only where that net's slew at the leaf buffer
# leaves the SRAM's pin and wire 30 ps.
set eco(sram_clock_slew) [setting ECO_SRAM_CLOCK_SLEW 0.12]
set sram_clock_nets {}
set sram_moves 0
set fanout_limit 8
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} continue
    set paths [find_timing_paths -path_delay max -from [get_cells [$inst getName]] -group_path_count 1]
    if {[llength $paths] == 0} continue
    set slack [get_property [lindex $paths 0] slack]
    if {$slack >= $eco(setup_margin)} continue
    set clock_pin [$inst findITerm A_CLK]
    set leaf [$clock_pin getNet]
    set driver ""
    set branches 0
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
                  && [[[$iterm getInst] findITerm X] getNet] ne "NULL"} {
            incr branches
        }
    }
    # A pin moved once (an earlier round) sits on a branch net, and stays
    if {$branches} {
        puts "eco: [$inst getName] read at [format %.3f $slack] ns, its clock is already on a branch net"
        continue
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        puts "eco: [$inst getName] read at [format %.3f $slack] ns, its clock leaf has no buffer to pass"
        continue
    }
    set parent [[$driver findITerm A] getNet]
    set sinks 0
    foreach iterm [$parent getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    if {$sinks >= $fanout_limit} {
        puts "eco: [$inst getName] read at [format %.3f $slack] ns, [$parent getName] has no room"
        continue
    }
    set feed_slew [get_property [get_pins [$driver getName]/A] slew_max]
    if {$feed_slew > $eco(sram_clock_slew)} {
        puts [format "eco: %s read at %.3f ns, %s has %.3f ns of slew at %s" \
                  [$inst getName] $slack [$parent getName] $feed_slew [$driver getName]]
        continue
    }
    $clock_pin disconnect
    $clock_pin connect $parent
    dict set sram_clock_nets [$leaf getName] $leaf
    dict set sram_clock_nets [$parent getName] $parent
    incr sram_moves
    puts [format "eco: %s read at %.3f ns, clock moved from %s to %s" \
              [$inst getName] $slack [$leaf getName] [$parent getName]]
}
puts "eco: $sram_moves SRAM clock pins moved up the tree"

# ------------------------------------------------------------------------------
# Unbuffered input ports
# ------------------------------------------------------------------------------
# Each input port that meets a gate other than a buffer gets a buffer beside
# it for those gates. The port's antenna diode stays on the port net.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set microns [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in $clock_ports || [$bterm getNet] eq "NULL"} continue
    set gates {}
    foreach sink [[$bterm getNet] getITerms] {
        set master [[$sink getInst] getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL" || ![$sink isInputSignal]} continue
        set view [[lindex [get_cells [[$sink getInst] getName]] 0] liberty_cell]
        if {$view ne "NULL" && ([$view is_buffer] || [$view is_inverter])} continue
        lappend gates [get_pins [$sink getName]]
    }
    if {![llength $gates]} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
    insert_buffer -buffer_cell $eco(buffer) -load_pins $gates -location [list $x $y] \
        -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_net_$port_buffers
    puts "eco: [$bterm getName] buffered for [llength $gates] gates"
    incr port_buffers
}

# ------------------------------------------------------------------------------
# Misses at SRAM pins
# ------------------------------------------------------------------------------
# repair_design leaves these alone. An address pin is driven by a hold
# delay cell, whose own output slew is over the SRAM's limit, and a data
# output cannot be resized, so each gets a buffer beside the pin.
# An SRAM output within the repair margin of its limit gets a buffer too,
# because the new wires beside it can add the last femtofarads (the ECO of
# run T12 left u_law_sram0 A_DOUT[28] at 64.7 fF against 64 fF).
proc sram_output_limit {master} {
    foreach lib $::eco(slow_libs) {
        if {![string match *$master* [file tail $lib]]} continue
        set channel [open $lib r]
        set text [read $channel]
        close $channel
        if {[regexp {max_capacitance\s*:\s*([0-9.]+)} $text -> value]} {
            return [expr {$value * 1e-12}]
        }
    }
    error "eco: no max_capacitance for $master in the slow Liberty files"
}

set slow_scene [sta::find_scene slow]
set near 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match RM_IHPSG13_* $master]} continue
    set limit [sram_output_limit $master]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set name [$inst getName]/[[$iterm getMTerm] getName]
        if {[dict exists [dict get $found max_capacitance] $name]} continue
        set load [[get_nets -of_objects [get_pins $name]] capacitance $slow_scene max]
        if {$load >= $limit * (1.0 - $eco(margin) / 100.0)} {
            dict set found max_capacitance $name 1
            incr near
        }
    }
}
puts "eco: $near SRAM outputs within $eco(margin)% of their capacitance limit"

set macro_buffers 0
foreach {kind direction} {max_slew INPUT max_capacitance OUTPUT} {
    foreach name [dict keys [dict get $found $kind]] {
        set pin [$block findITerm $name]
        if {$pin eq "NULL" || ![[[$pin getInst] getMaster] isBlock] || [$pin getIoType] ne $direction} continue
        set box [$pin getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] \
                          [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
        if {$direction eq "INPUT"} {
            insert_buffer -buffer_cell $eco(buffer) -load_pins [get_pins $name] -location $location \
                -buffer_name eco_macro_buffer_$macro_buffers -net_name eco_macro_net_$macro_buffers
        } else {
            insert_buffer -buffer_cell $eco(buffer) -net [get_nets -of_objects [get_pins $name]] -location $location \
                -buffer_name eco_macro_buffer_$macro_buffers -net_name eco_macro_net_$macro_buffers
        }
        puts "eco: $name buffered"
        incr macro_buffers
    }
}

# Every net but the misses is held, so that repair_design touches only
# those. Their drivers are held too, because an upsized driver loads the
# net ahead of it (six resized cells cost the worst setup path 19 ps in a
# first trial). Loads cannot be held, or buffering stops with RSZ-3006.
# A net just under its limit can still be pushed over by the coupling of
# the new wires; repairing those as well broke hold by 22 ps on T9 (RC
# Correlation of the Top, section 5).
set wanted {}
foreach net $targets {
    dict set wanted $net 1
}
set held {}
foreach net [get_nets -hierarchical *] {
    if {![dict exists $wanted [get_full_name $net]]} {
        lappend held $net
    }
}
set cells {}
foreach net $targets {
    foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"] {
        lappend cells [get_cells -of_objects $pin]
    }
}

# Standard-cell outputs over their capacitance limit, with their loads
set cap_misses {}
# The report's names are unescaped, so the database's iterm is found
# through the timer (findITerm missed read_value[0] in trial E3).
foreach name [dict keys [dict get $found max_capacitance]] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set net [get_nets -of_objects $pin]
    lappend cap_misses [list $name [get_full_name $net] \
                            [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]]
}

set_dont_touch $held
set_dont_touch $cells
repair_design -slew_margin $eco(margin) -cap_margin $eco(margin) -verbose
unset_dont_touch $held
unset_dont_touch $cells

# A standard-cell output that repair_design leaves over its capacitance
# limit gets a buf_8 beside it for all its loads. In run T47 the Q of
# u_reg_file/u_coherence_group/read_value[0] stayed at its 0.30 pF limit
# through both rounds: repair_design reported the violation and inserted
# nothing, and its own estimate of the net then read under the limit, so
# the pins are taken from the extracted misses and judged by their loads.
set cap_buffers 0
foreach miss $cap_misses {
    lassign $miss name net_name loads
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    if {[get_full_name $net] ne $net_name
        || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] != $loads} continue
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] \
                      [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
        -location $location -buffer_name eco_cap_buffer_$cap_buffers -net_name eco_cap_net_$cap_buffers
    puts "eco: $name over its capacitance limit, left by repair_design, buffered"
    incr cap_buffers
}
puts "eco: $cap_buffers outputs left over their capacitance limit buffered"

# The spares keep their own dont_touch marks (spares.tcl), which the line
# above lifted with every other net's.
source $::env(RXBF_ROOT)/flow/scripts/spares.tcl
::spare_keep

# ------------------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------------------
# Routing leaves small setup and hold misses that the estimate before it did
# not show (in run T11 a partition's scan_out into a west column flop lost
# 0.12 ns of hold once routed). They are repaired here against the same
# scaled extraction, with the new wires estimated as above.

# Slow drivers first. On a path under the setup margin, each standard-cell
# output whose slow-corner slew exceeds ECO_SLOW_SLEW gets a buffer at the
# driver for all its loads. repair_timing settles such a path by swapping
# pins, which the reroute undoes: in run T21 an o21ai_1 in u_law_seq drove a
# 543 um wire at a slew of 1.98 ns on the path into foc_bits[6], which two
# rounds of repair_timing read at +0.066 and +0.064 ns and extraction after
# the reroute at -0.108 and -0.100 ns.
set eco(slow_slew) [setting ECO_SLOW_SLEW 0.8]
set slow_nets {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $eco(setup_margin) -sort_by_slack] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        if {[get_property $pin slew_max] < $eco(slow_slew)} continue
        set iterm [$block findITerm [get_full_name $pin]]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $slow_nets [$net getName]]} continue
        dict set slow_nets [$net getName] [list $iterm [get_property $pin slew_max]]
    }
}
set slow_buffers 0
dict for {name found} $slow_nets {
    lassign $found iterm slew
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] \
                      [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [get_pins [$iterm getName]]] \
        -location $location -buffer_name eco_slew_buffer_$slow_buffers -net_name eco_slew_net_$slow_buffers
    puts [format "eco: %s (slew %.2f ns) buffered" [$iterm getName] $slew]
    incr slow_buffers
}
puts "eco: $slow_buffers slow drivers on paths under the setup margin buffered"

repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $eco(hold_margin) -verbose

# Scan data pins left under the hold margin
# A register that drives a partition input can also drive the next flop's
# scan data pin. repair_timing delays both loads together, and the
# partition's setup budget then breaks: in run T49 a dlygate4sd3_1 behind
# u_law_seq/foc_bits[24] took u_part3/foc_bits[0] to -0.262 ns of setup, and
# the next round left the scan pin of active_value[13] at -0.071 ns of hold.
# Each scan data pin still under the margin gets a delay cell of its own,
# where its setup slack allows.
# The paths are read out first, since a later timing query frees them.
set short_pins {}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100 \
                  -slack_max $eco(hold_margin)] {
    lappend short_pins [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set scan_delays 0
set microns [$block getDbUnitsPerMicron]
foreach item $short_pins {
    lassign $item name hold
    set pin [get_pins $name]
    if {[get_property $pin lib_pin_name] ne "SCD"} continue
    set setup [get_property $pin slack_max]
    if {$setup < 1.0} {
        puts [format "eco: %s at %.3f ns of hold, its setup slack of %.3f ns leaves no room" $name $hold $setup]
        continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
        -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] \
        -buffer_name eco_scan_delay_$scan_delays -net_name eco_scan_delay_net_$scan_delays
    puts [format "eco: %s at %.3f ns of hold gets a delay cell" $name $hold]
    incr scan_delays
}
puts "eco: $scan_delays scan data pins delayed"

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
# Cells that kept their master are locked, so that only new and resized
# cells move, and placed again afterwards.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        dict set changed $name new
    } elseif {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
        dict set changed $name resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# repair_timing legalizes as it goes, and in run T49 its hold repair moved
# 22 unchanged cells, so those count as changed and their nets are routed
# again.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $changed $name] || ![dict exists $placed $name]} continue
    if {[lindex [dict get $placed $name] 1] ne [$inst getLocation]} {
        dict set changed $name moved
        incr moved
    }
}
puts "eco: $moved unchanged cells moved by the repair"
set counts {new 0 resized 0 moved 0}
dict for {name kind} $changed {
    dict incr counts $kind
}
puts "eco: [dict get $counts new] new cells, [dict get $counts resized] resized, $port_buffers port buffers, $macro_buffers at SRAM pins"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Wires of every net on a new or resized cell are destroyed, so that the
# incremental global route and the detailed router build them again.
set touched {}
dict for {name kind} $changed {
    foreach pin [[$block findInst $name] getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
set touched [dict merge $touched $sram_clock_nets]
set destroyed 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires destroyed"
global_route -end_incremental

set route_args [list -output_drc $eco(out)/route_drc.rpt -droute_end_iter 64 -verbose 1]

# A pin without an access point (DRT-1231) can stop the router on a net
# that was not touched. Its wires are destroyed too and the router runs
# once more.
proc route {arguments} {
    if {![catch {detailed_route {*}$arguments} message]} {
        return
    }
    if {![string match *DRT-1231* $message] || ![regexp {net (\S+)} $message -> name]} {
        error "eco: detailed_route failed: $message"
    }
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "eco: detailed_route failed: $message"
    }
    puts "eco: DRT-1231 on $name, its wires destroyed and routed again"
    odb::dbWire_destroy [$net getWire]
    detailed_route {*}$arguments
}
route $route_args

# Rerouted long nets can break the antenna rules again.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas
    route $route_args
}
set antennas [check_antennas -report_file $eco(out)/antennas.rpt]

# ------------------------------------------------------------------------------
# Fill and write
# ------------------------------------------------------------------------------
filler_placement $eco(fill_cells)
global_connect
check_placement
write_db $eco(db_out)
file copy -force $eco(sdc) [file rootname $eco(db_out)].sdc

# ------------------------------------------------------------------------------
# Misses after
# ------------------------------------------------------------------------------
read_extracted after $eco(db_out)
report_parasitic_annotation
::hold_ports_to_flat_reference $::budget_parts
set found [misses]
set after_times [timing]
summary after extracted $found $after_times
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators -no_line_splits > $eco(out)/after_checks.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} > $eco(out)/after_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} > $eco(out)/after_hold.rpt

# Sign-off's SPEF predates the reroute, so new nets have no parasitics in
# it and rerouted ones keep their old wires.
if {$eco(signoff) ne "none"} {
    read_signoff_spef
    summary after sign-off [misses] {}
}

set channel [open $eco(out)/summary.txt w]
puts $channel [join $eco(summary) \n]
puts $channel "eco: [expr {[clock seconds] - $started}] s"
close $channel
puts "eco: [expr {[clock seconds] - $started}] s"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
set problems {}
set drc 0
if {[file exists $eco(out)/route_drc.rpt]} {
    set channel [open $eco(out)/route_drc.rpt r]
    set drc [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
if {$drc} {
    lappend problems "$drc routing violations"
}
if {$antennas} {
    lappend problems "$antennas antenna violations"
}
if {[llength $problems]} {
    error "eco: [join $problems {, }]"
}
# A slack may shrink while it stays met, but never fall below zero or below
# a miss that was there before. ECO_REFERENCE names the figures of the
# database that the first round started from, so that the last round is
# judged against the routed database and not only against its own start.
set reference $before_times
set reference_file [setting ECO_REFERENCE none]
if {$reference_file ne "none"} {
    set channel [open $reference_file r]
    set reference [string trim [read $channel]]
    close $channel
    if {[llength $reference] != 7} {
        error "eco: $reference_file holds no seven figures"
    }
}
lassign $reference setup_before tns_before hold_before
lassign $after_times setup_after tns_after hold_after
if {$setup_after < min($setup_before, 0.0) - 1e-12 || $tns_after < $tns_before - 1e-12} {
    lappend problems "setup worse"
}
if {$hold_after < min($hold_before, 0.0) - 1e-12} {
    lappend problems "hold worse"
}
# A round that left slack worse, but its routing clean, exits with status 3
# and its database stands: the next round reads it extracted and repairs it.
if {[llength $problems]} {
    puts "eco: [join $problems {, }] than at the start"
    exit 3
}
