# ==============================================================================
# law_end.tcl : LAW_END status bits wired from the top's spare cells
# ==============================================================================

# Run as 'openroad -exit -no_init eco/law_end.tcl' with ECO_BASE (the top's
# 6_final.odb), ECO_OUT (the database to write), ECO_FILL (the platform's
# fill rules) and ECO_THREADS. The plan, the spare mapping and the reasons
# for the layers are in the run record of release 1.3.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "law_end: $name is not set"
    }
    return $::env($name)
}

read_db [setting ECO_BASE]
set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set out    [file dirname [setting ECO_OUT]]
set_thread_count [setting ECO_THREADS]

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------
# Names are written as the netlist prints them; odb escapes the brackets.
proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
    set net [$::block findNet [odb_name $name]]
    if {$net eq "NULL"} {
        error "law_end: no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst [odb_name $name]]
    if {$inst eq "NULL"} {
        error "law_end: no cell $name"
    }
    return $inst
}

proc find_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "law_end: no pin $pin on [$inst getName]"
    }
    return $iterm
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "law_end: net [$net getName] has no driving cell"
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    return $nets
}

proc loads_of {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# A tapped net must be driven by the expected kind of cell, from the
# expected named nets, so that a rebuilt base with other logic stops here
# instead of being patched wrongly.
proc expect_logic {name master inputs} {
    set net [find_net $name]
    set inst [[driver_of $net] getInst]
    set found [[$inst getMaster] getName]
    if {![string match $master $found]} {
        error "law_end: $name is driven by $found, not $master"
    }
    set nets [input_nets $inst]
    foreach input $inputs {
        if {[odb_name $input] ni $nets} {
            error "law_end: the driver of $name ([$inst getName]) does not read $input"
        }
    }
    return $net
}

# The registers that a net's logic reads, through gates and buffers
proc cone_registers {net {depth 0}} {
    if {$depth > 16} {
        error "law_end: the logic of [$net getName] is deeper than 16 gates"
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        return [list port:[$net getName]]
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
        return [list [$net getName]]
    }
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found {*}[cone_registers [$iterm getNet] [expr {$depth + 1}]]
        }
    }
    return [lsort -unique $found]
}

# The registers read must be exactly those named, or with 'some' include
# them.
proc expect_cone {net registers {how exact}} {
    set found [cone_registers $net]
    set wanted [lsort -unique [lmap name $registers {odb_name $name}]]
    if {$how eq "exact" && $found ne $wanted} {
        error "law_end: [$net getName] reads $found, not $wanted"
    }
    foreach name $wanted {
        if {$name ni $found} {
            error "law_end: [$net getName] does not read $name"
        }
    }
}

# ------------------------------------------------------------------------------
# Nets that the change joins
# ------------------------------------------------------------------------------
# Read enables of the law SRAMs and the word start of the sequencer
set read_enable(0) [find_net {read_en[0]}]
set read_enable(1) [find_net {read_en[1]}]
set word_start_n [expect_logic u_law_seq/_0179_ sg13g2_nand3_* {u_law_seq/valid_late}]
foreach beam {0 1} {
    set gate [[driver_of $read_enable($beam)] getInst]
    set enable_n [lindex [input_nets $gate] 0]
    set line_gate [[driver_of [$block findNet $enable_n]] getInst]
    set found 0
    foreach net [input_nets $line_gate] {
        set stage [[driver_of [$block findNet $net]] getInst]
        if {[$word_start_n getName] in [input_nets $stage] && [odb_name u_law_seq/line_over] in [input_nets $stage]} {
            set found 1
        }
    }
    if {!$found} {
        error "law_end: read_en\[$beam\] does not come from u_law_seq/_0179_ and line_over"
    }
}

foreach beam {0 1} {
    expect_cone $read_enable($beam) {u_law_seq/valid_late u_law_seq/line_over} some
}
expect_cone $word_start_n {u_law_seq/valid_late {u_law_seq/sample_index[0]}} some

# Control station decode: address bits 1:0 = 2 from addr[0] and the
# inverted addr[1], the upper bits zero, and the access with write
set station {}
foreach bit {0 1 2 3 4 5 6 7 8 9} {
    lappend station "u_reg_file/addr\[$bit\]"
}
set address_0      [find_net {u_reg_file/addr[0]}]
set address_1_n    [expect_logic u_reg_file/_073_ sg13g2_inv_* {u_reg_file/addr[1]}]
set upper_zero     [expect_logic u_reg_file/_068_ sg13g2_nor2_* {}]
set access_write_n [expect_logic u_reg_file/_071_ sg13g2_nand2_* {u_reg_file/write}]
set status_read_n  [expect_logic u_reg_file/_142_ sg13g2_nand3_* {}]
expect_cone $address_1_n {{u_reg_file/addr[1]}}
expect_cone $upper_zero [lrange $station 2 end]
expect_cone $access_write_n {u_apb_bridge/taken u_apb_bridge/performed u_reg_file/write}
expect_cone $status_read_n [concat $station u_reg_file/write]

# Write data bits 5:4 from the station of the group beside partition 2
set clear_data(0) [find_net {u_reg_file/g_part[2].u_group/wdata[4]}]
set clear_data(1) [find_net {u_reg_file/g_part[2].u_group/wdata[5]}]

# Read value bits 5:4 and the gate of the bridge that takes each
set read_value(4) [find_net {reg_rdata[4]}]
set read_value(5) [find_net {reg_rdata[5]}]
foreach bit {4 5} {
    set taker($bit) {}
    foreach iterm [$read_value($bit) getITerms] {
        if {[$iterm isInputSignal]} {
            lappend taker($bit) $iterm
        }
    }
    if {[llength $taker($bit)] != 1} {
        error "law_end: reg_rdata\[$bit\] has [llength $taker($bit)] loads, not 1"
    }
}

# Core reset: the reset tree net beside each reused flop, among the nets
# that the synchronizer's output reaches through buffers, with a free load
# under Liberty's fanout limit of 8
proc reset_nets {} {
    set nets {}
    set queue [list [find_net core_rst_n]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![string match sg13g2_buf_* [$master getName]]} continue
            set output [[$iterm getInst] findITerm X]
            if {[$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    return $nets
}

set reset_added {}
proc nearest_reset {inst} {
    lassign [$inst getLocation] x y
    set best ""
    set distance 0
    foreach net [reset_nets] {
        set added [expr {[dict exists $::reset_added [$net getName]] ? [dict get $::reset_added [$net getName]] : 0}]
        if {[loads_of $net] + $added >= 8} continue
        set has_flop 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                set has_flop 1
                lassign [[$iterm getInst] getLocation] fx fy
                set d [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$best eq "" || $d < $distance} {
                    set best $net
                    set distance $d
                }
            }
        }
    }
    if {$best eq ""} {
        error "law_end: no core reset net with a free load"
    }
    dict incr ::reset_added [$best getName]
    return $best
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Each spare must still be unused: inputs on its group's tie nets, output
# unloaded, flop clock on the tree.
proc spare {name} {
    set inst [find_inst $name]
    if {![string match spare_* $name]} {
        error "law_end: $name is not a spare"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {$pin eq "CLK"} {
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                error "law_end: clock pin of spare $name is not on a clock net"
            }
            continue
        }
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || ![string match spare_*_lo* [$net getName]]} {
                error "law_end: input $pin of spare $name is not on a tie net"
            }
        } elseif {$net ne "NULL" && [loads_of $net] > 0} {
            error "law_end: output $pin of spare $name is in use"
        }
    }
    return $inst
}

# Every net whose pins change has its wires destroyed and is routed again.
set touched {}
proc wire {inst pin net} {
    set iterm [find_pin $inst $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "law_end: net $name exists already"
    }
    return [odb::dbNet_create $::block $name]
}

# ------------------------------------------------------------------------------
# Spare mapping
# ------------------------------------------------------------------------------
# Each entry: spare, pin, net. New nets are named after their function, and
# each sticky flop's output after its register in the RTL. Each beam's event
# gate sits in the group nearest its read enable's driver (15 and 16), and a
# spare buffer beside the word start's NAND3 takes both events' loads, because
# the two long new wires on _0179_ itself cost the law SRAM enable path
# 0.061 ns of setup in the first ECO run. The address decode is in groups 15
# and 16 beside the control station, the sticky bits in groups 16 and 17,
# and the read selects in groups 18 and 17 beside the bridge.
set word_start_copy [new_net eco_word_start_n]
set low             [new_net eco_status_low]
set hit_n           [new_net eco_status_hit_n]
set clear           [new_net eco_status_clear]
set mapping [list \
    spare_16_buf    A  $word_start_n  spare_16_buf    X  $word_start_copy \
    spare_16_nor_b  A  $address_0     spare_16_nor_b  B  $address_1_n     spare_16_nor_b  Y  $low \
    spare_15_nand_a A  $upper_zero    spare_15_nand_a B  $low             spare_15_nand_a Y  $hit_n \
    spare_15_nor_b  A  $hit_n         spare_15_nor_b  B  $access_write_n  spare_15_nor_b  Y  $clear]

foreach beam {0 1} event_group {15 16} group {16 17} mux_group {18 17} bit {4 5} {
    set event   [new_net eco_law_end_event$beam]
    set clear_n [new_net eco_law_end_clear_n$beam]
    set next_n  [new_net eco_law_end_next_n$beam]
    set next    [new_net eco_law_end_next$beam]
    set sticky  [new_net "u_reg_file/law_end_sticky\\\[$beam\\\]"]
    set value   [new_net eco_read_value$bit]
    set flop    spare_${group}_flop
    set reset($beam) [nearest_reset [find_inst $flop]]
    lappend mapping \
        spare_${event_group}_nor_a A $word_start_copy spare_${event_group}_nor_a B $read_enable($beam) \
        spare_${event_group}_nor_a Y $event \
        spare_${group}_nand_a A  $clear             spare_${group}_nand_a B  $clear_data($beam) \
        spare_${group}_nand_a Y  $clear_n \
        spare_${group}_aoi    A1 $sticky            spare_${group}_aoi    A2 $clear_n \
        spare_${group}_aoi    B1 $event             spare_${group}_aoi    Y  $next_n \
        spare_${group}_inv_a  A  $next_n            spare_${group}_inv_a  Y  $next \
        $flop                 D  $next              $flop                 RESET_B $reset($beam) \
        $flop                 Q  $sticky \
        spare_${mux_group}_mux A0 $sticky           spare_${mux_group}_mux A1 $read_value($bit) \
        spare_${mux_group}_mux S  $status_read_n    spare_${mux_group}_mux X  $value
    set take($bit) $value
}

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------
# Fill on the change's routing layers is taken out for routing and drawn
# again after it. The fill of every other layer stays, and the router keeps
# its wires clear of it.
set eco_layers {Metal2 Metal3}
set removed 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] in $eco_layers} {
        odb::dbFill_destroy $fill
        incr removed
    }
}
puts "law_end: $removed fill shapes removed on $eco_layers"

# Global routing needs the whole stack for the partitions' pins, and no
# capacity above Metal3 keeps the new nets on Metal2 and Metal3.
set_routing_layers -signal Metal2-TopMetal1
set_global_routing_layer_adjustment Metal4-TopMetal1 1.0
global_route -start_incremental

# The spare gates and their tie nets are dont_touch, so that no repair
# uses them. The used gates and the tie nets that they leave are freed for
# the edit and held again after it.
set spares {}
foreach {name pin net} $mapping {
    if {![dict exists $spares $name]} {
        dict set spares $name [spare $name]
    }
}
set held {}
dict for {name inst} $spares {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
    }
}
foreach {name pin net} $mapping {
    wire [dict get $spares $name] $pin $net
    puts [format "law_end: %-16s %-7s %s" $name $pin [$net getName]]
}
foreach bit {4 5} {
    set iterm [lindex $taker($bit) 0]
    set inst [$iterm getInst]
    wire $inst [[$iterm getMTerm] getName] $take($bit)
    puts [format "law_end: %-16s %-7s %s" [$inst getName] [[$iterm getMTerm] getName] [$take($bit) getName]]
}

foreach object $held {
    $object setDoNotTouch 1
}

# Liberty's fanout limit of 8 holds for every changed net
dict for {name net} $touched {
    if {[loads_of $net] > 8} {
        error "law_end: $name has [loads_of $net] loads, over the limit of 8"
    }
}

set destroyed 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "law_end: [dict size $touched] nets touched, $destroyed wires destroyed"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
# The router works out pin access again and moves the taper via stacks at
# a few clock buffers' outputs by one track, which changes Via3 and Metal4
# on those clock nets (run records of release 1.3). With -no_pin_access it
# finds no access to the spare outputs, which were never routed.
set_routing_layers -signal Metal2-TopMetal1
detailed_route -output_drc $out/law_end_drc.rpt -droute_end_iter 64 -verbose 1
set channel [open $out/law_end_drc.rpt r]
set report [read $channel]
close $channel
set violations [regexp -all -line {^\s*violation type:} $report]
if {!$violations && [string trim $report] ne ""} {
    error "law_end: no violation read from the non-empty $out/law_end_drc.rpt"
}
if {$violations} {
    error "law_end: $violations routing violations left, see $out/law_end_drc.rpt"
}
set antennas [check_antennas -report_file $out/law_end_antennas.rpt]
if {$antennas} {
    error "law_end: $antennas antenna violations after routing"
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
density_fill -rules [setting ECO_FILL]
puts "law_end: [llength [$block getFills]] fill shapes after fill of $eco_layers"
global_connect
write_db [setting ECO_OUT]
