# ==============================================================================
# check_floorplan.tcl : Placed design against floorplan and scan targets
# ==============================================================================

# Run in openroad from the project root with CHECK_DB (a placed database) and
# CHECK_CONFIG (the level's config.mk). CHECK_EDIT optionally names a script
# that damages the loaded database first, to show the check failing.
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set block  [ord::get_db_block]
set design [$block getName]
set dbu    [$block getDbUnitsPerMicron]
set failed 0

proc check {ok what detail} {
    if {$ok} {
        puts "PASS $what: $detail"
    } else {
        puts "FAIL $what: $detail"
        incr ::failed
    }
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Flow settings of the form 'export NAME = value'.
set settings [dict create]
set file [open $::env(CHECK_CONFIG)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file

# The specification's layers and outline, from the level's locked limits.
set limits [dict create]
set goals  {}
set in_goal 0
set file [open signoff/$design.limits.toml]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\[} $line]} {
        set in_goal [expr {[string trim $line] eq "\[\[goal\]\]"}]
        if {$in_goal} {
            lappend goals [dict create]
        }
    } elseif {$in_goal && [regexp {^(figure|min|max)\s*=\s*"?([\w.]+)"?\s*$} $line -> key value]} {
        set goal [lindex $goals end]
        dict set goal $key $value
        lset goals end $goal
    }
    if {[regexp {^(top_layer|top_supply_layer)\s*=\s*"(\w+)"} $line -> key value]} {
        dict set limits $key $value
    }
}
close $file

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    } elseif {![[$inst getMaster] isFiller]} {
        lappend cells $inst
    }
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set top_layer [dict get $limits top_layer]
check [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer}] "routing layers" \
    "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], the limit is $top_layer"

set supply_layer [dict get $limits top_supply_layer]
foreach name {VDD VSS} {
    set layers {}
    foreach pin [[$block findBTerm $name] getBPins] {
        foreach box [$pin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set layers [lsort -unique $layers]
    check [expr {$layers eq [list $supply_layer]}] "supply pins" "$name pins on $layers, expected $supply_layer"
}

set tech [[ord::get_db] getTech]
set highest [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $highest} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
check [expr {[llength $high_pins] == 0}] "signal pin layers" \
    "[llength $high_pins] pins above $top_layer [lrange $high_pins 0 4]"

# ------------------------------------------------------------------------------
# Utilization and keep-outs
# ------------------------------------------------------------------------------
set area 0.0
foreach inst [concat $macros $cells] {
    set box [$inst getBBox]
    set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
}
set utilization [expr {100.0 * $area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]

# The partition's outline is fixed by the specification's utilization.
set die [$block getDieArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
set outline ""
foreach entry $goals {
    if {[dict exists $entry figure] && [dict get $entry figure] eq "die_area_um2"} {
        set outline $entry
    }
}
if {$outline ne ""} {
    if {![dict exists $outline min] || ![dict exists $outline max]} {
        check 0 "outline" "the die_area_um2 goal lacks min or max"
    } else {
        set low  [dict get $outline min]
        set high [dict get $outline max]
        check [expr {$die_area >= $low && $die_area <= $high}] "outline" \
            [format "die %.2f x %.2f um, %.0f um2, goal %s to %s um2" \
                 [um [$die dx]] [um [$die dy]] $die_area $low $high]
    }
} elseif {$design eq "rxbf_part"} {
    check 0 "outline" "signoff/$design.limits.toml has no die_area_um2 goal"
} else {
    puts [format "INFO outline: die %.2f x %.2f um" [um [$die dx]] [um [$die dy]]]
}
if {$design eq "rxbf_part"} {
    check [expr {abs($utilization - 52.0) <= 4.0}] "utilization" \
        [format "%.1f%% of the core, target 52%% within 4 points" $utilization]
} else {
    puts [format "INFO utilization: %.1f%% of the core" $utilization]
}

lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
set channel_halo $halo_x
if {[dict exists $settings RXBF_CHANNEL_HALO]} {
    set channel_halo [dict get $settings RXBF_CHANNEL_HALO]
}
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set keep_x $halo_x
    if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
        set keep_x $channel_halo
    }
    set x0 [expr {[um [$box xMin]] - $keep_x}]
    set x1 [expr {[um [$box xMax]] + $keep_x}]
    set y0 [expr {[um [$box yMin]] - $halo_y}]
    set y1 [expr {[um [$box yMax]] + $halo_y}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[um [$cell xMax]] > $x0 && [um [$cell xMin]] < $x1 &&
            [um [$cell yMax]] > $y0 && [um [$cell yMin]] < $y1} {
            incr intruders
        }
    }
}
check [expr {$intruders == 0}] "keep-outs" "$intruders cells within $halo_x by $halo_y um of a macro"

set overlaps 0
set outside 0
foreach macro $macros {
    set box [$macro getBBox]
    if {[um [$box xMin]] < $core_x0 - 0.001 || [um [$box xMax]] > $core_x1 + 0.001 ||
        [um [$box yMin]] < $core_y0 - 0.001 || [um [$box yMax]] > $core_y1 + 0.001} {
        incr outside
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set second [$other getBBox]
        if {[$box xMax] > [$second xMin] && [$box xMin] < [$second xMax] &&
            [$box yMax] > [$second yMin] && [$box yMin] < [$second yMax]} {
            incr overlaps
        }
    }
}
check [expr {$outside == 0 && $overlaps == 0}] "macro placement" \
    "[llength $macros] macros, $outside outside the core, [expr {$overlaps / 2}] overlapping pairs"

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------
set die [$block getDieArea]
proc pin_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
proc pin_height {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

if {$design eq "rxbf_part"} {
    set sides {smp_w_* west tx_w* west sum_w* west cnt_w* west
               smp_e_* east tx_e* east sum_e* east cnt_e* east}
} else {
    set sides {adc_* west tx_in* west tx_out* east pix_* east}
}
set wrong {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want south
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set want $side
            break
        }
    }
    if {[llength [$bterm getBPins]] == 0 || [pin_edge $bterm] ne $want} {
        lappend wrong $name
    }
}
check [expr {[llength $wrong] == 0}] "pin side" "[llength $wrong] pins off their edge [lrange $wrong 0 4]"

if {$design eq "rxbf_part"} {
    set pairs {}
    for {set i 0} {$i < 144} {incr i} { lappend pairs "smp_e_data\[$i\]" "smp_w_data\[$i\]" }
    for {set i 0} {$i < 128} {incr i} { lappend pairs "tx_e\[$i\]" "tx_w\[$i\]" }
    for {set i 0} {$i < 24}  {incr i} { lappend pairs "sum_e\[$i\]" "sum_w\[$i\]" }
    for {set i 0} {$i < 5}   {incr i} { lappend pairs "cnt_e\[$i\]" "cnt_w\[$i\]" }
    for {set i 0} {$i < 3}   {incr i} { lappend pairs "smp_e_valid\[$i\]" "smp_w_valid\[$i\]" }
    set misaligned {}
    foreach {east west} $pairs {
        if {[pin_height [$block findBTerm $east]] != [pin_height [$block findBTerm $west]]} {
            lappend misaligned $east
        }
    }
    check [expr {[llength $misaligned] == 0}] "pin heights" \
        "[llength $misaligned] east pins not level with their west pins [lrange $misaligned 0 4]"
} else {
    # Each top pin of the sample and transmit buses faces its partition pin.
    set pairs {}
    for {set i 0} {$i < 192} {incr i} { lappend pairs "adc_data\[$i\]" u_part0 "smp_w_data\[$i\]" }
    for {set i 0} {$i < 128} {incr i} { lappend pairs "tx_in\[$i\]" u_part0 "tx_w\[$i\]" }
    for {set i 0} {$i < 128} {incr i} { lappend pairs "tx_out\[$i\]" u_part3 "tx_e\[$i\]" }
    lappend pairs adc_valid u_part0 {smp_w_valid[0]}
    set misaligned {}
    foreach {port part pin} $pairs {
        set box [[[$block findInst $part] findITerm $pin] getBBox]
        if {[pin_height [$block findBTerm $port]] != ([$box yMin] + [$box yMax]) / 2} {
            lappend misaligned $port
        }
    }
    check [expr {[llength $misaligned] == 0}] "pin heights" \
        "[llength $misaligned] top pins not level with the partition pins they face [lrange $misaligned 0 4]"
}

# ------------------------------------------------------------------------------
# Macro orientation and position
# ------------------------------------------------------------------------------
set misplaced {}
if {$design eq "rxbf_part"} {
    foreach macro $macros {
        regexp {u_ch([0-3])} [$macro getName] -> channel
        set box [$macro getBBox]
        set south [expr {$channel % 2 == 0}]
        set west  [expr {$channel < 2}]
        set want  [expr {$south ? "MX" : "R0"}]
        set at_x  [expr {$west ? abs([um [$box xMin]] - $core_x0) : abs([um [$box xMax]] - $core_x1)}]
        set at_y  [expr {$south ? abs([um [$box yMin]] - $core_y0) : abs([um [$box yMax]] - $core_y1)}]
        if {[$macro getOrient] ne $want || $at_x > 0.5 || $at_y > 0.5} {
            lappend misplaced "[$macro getName] [$macro getOrient]"
        }
    }
    check [expr {[llength $macros] == 4 && [llength $misplaced] == 0}] "macro orientation" \
        "[llength $macros] SRAMs, corners with pins to the middle band, misplaced: $misplaced"
} else {
    set row {}
    foreach macro $macros {
        set name [$macro getName]
        set box  [$macro getBBox]
        if {[regexp {^u_part([0-3])$} $name -> index]} {
            lappend row [list $index [um [$box xMin]] [um [$box xMax]]]
            if {[$macro getOrient] ne "R0"} { lappend misplaced "$name [$macro getOrient]" }
        } elseif {[regexp {u_law_sram([0-3])} $name -> index]} {
            set west [expr {[um [$box xMax]] <= ($core_x0 + $core_x1) / 2.0}]
            if {[$macro getOrient] ne "MX" || abs([um [$box yMin]] - $core_y0) > 0.5 || $west != ($index < 2)} {
                lappend misplaced "$name [$macro getOrient]"
            }
        }
    }
    set row [lsort -integer -index 0 $row]
    for {set p 1} {$p < [llength $row]} {incr p} {
        set gap [expr {[lindex $row $p 1] - [lindex $row [expr {$p - 1}] 2]}]
        if {$gap < 0 || $gap > 40.5} { lappend misplaced "channel $p of $gap um" }
    }
    check [expr {[llength $row] == 4 && [llength $misplaced] == 0}] "macro orientation" \
        "[llength $row] partitions west to east, law SRAMs mirrored on the south edge, misplaced: $misplaced"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
set scan_flops 0
foreach inst $cells {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}
# Spare flops (spare_*) stay out of the chains by plan and are checked with
# the spares below.
set plain_flops 0
foreach inst $cells {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} continue
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" &&
        [$master findMTerm SCD] eq "NULL"} {
        incr plain_flops
    }
}

# The cells that a chain may pass through between two scan flops.
proc is_repeater {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs } else { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1 && [$master getType] ne "BLOCK"}]
}

# The next scan flop or chain end after a net, through repeaters.
proc chain_step {net} {
    set queue [list $net]
    for {set depth 0} {$depth < 8 && [llength $queue]} {incr depth} {
        set later {}
        foreach net $queue {
            foreach end [$net getBTerms] {
                if {[string match scan_out* [$end getName]]} { return [list end $end] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin  [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} {
                    return [list flop $inst]
                } elseif {[[$inst getMaster] getType] eq "BLOCK" && [string match scan_in* $pin]} {
                    return [list block $iterm]
                } elseif {[is_repeater [$inst getMaster]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend later [$output getNet]
                        }
                    }
                }
            }
        }
        set queue $later
    }
    return [list none {}]
}

# At the top, chain 4p + j enters partition u_part<p> at its scan_in[j] and
# leaves it at scan_out[j], as the RTL connects them; the partition's own
# flops are traced by the partition's check, so the trace goes on from the
# partition's scan_out pin. A chain that enters any other block pin, or none
# where one is due, is broken.
set chains 0
set stitched 0
set broken {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set length 0
    set kind none
    set entered {}
    while {$net ne "NULL" && $length <= $scan_flops} {
        lassign [chain_step $net] kind object
        if {$kind eq "block"} {
            set inst [$object getInst]
            set pin  [[$object getMTerm] getName]
            lappend entered "[$inst getName]/$pin"
            if {[llength $entered] > 1} break
            if {![regexp {^scan_in\[(\d+)\]$} $pin -> part_chain]} break
            set out [$inst findITerm "scan_out\[$part_chain\]"]
            if {$out eq "NULL"} break
            set net [$out getNet]
            continue
        }
        if {$kind ne "flop"} break
        incr length
        set net [[$object findITerm Q] getNet]
    }
    if {$design eq "rxbf_top" && $index < 16} {
        set due [list "u_part[expr {$index / 4}]/scan_in\[[expr {$index % 4}]\]"]
    } else {
        set due {}
    }
    if {$kind eq "end" && $length > 0 && $entered eq $due} {
        incr chains
        incr stitched $length
    } else {
        lappend broken $index
    }
}
set want_chains [expr {$design eq "rxbf_part" ? 4 : 17}]
check [expr {$chains == $want_chains && [llength $broken] == 0}] "scan chains" \
    "$chains stitched of $want_chains, broken: $broken"
check [expr {$stitched == $scan_flops && $plain_flops == 0}] "scan flops" \
    "$stitched of $scan_flops scan flops on chains, $plain_flops flops without scan"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# The plan of the Implementation Notes, section 10: groups named spare_<g>_*,
# each of twelve spare cells (eleven without the flop in the top's columns)
# and three tie cells, so many in each region of
# the level, inputs on tie cells or (a flop's clock) the clock root or its
# tree, no
# output connected, fixed in place, 1 to 2% of the standard-cell area.
set spare_kinds {inv_a inv_b nand_a nand_b nor_a nor_b aoi oai mux buf bufx8 flop tie0 tie1 tie2}
if {$design eq "rxbf_part"} {
    set spare_plan {west 4 east 4 middle 18}
} else {
    set spare_plan {west 4 east 4 strip 18}
}
set parts {}
foreach macro $macros {
    if {[string match u_part* [$macro getName]]} { lappend parts [$macro getBBox] }
}
proc spare_region {x y} {
    global design core_x0 core_x1 core_y1 parts
    if {$design eq "rxbf_part"} {
        if {$x < $core_x0 + 100} { return west }
        if {$x > $core_x1 - 100} { return east }
        return middle
    }
    set west $core_x1
    set east $core_x0
    set bottom $core_y1
    foreach box $parts {
        set west   [expr {min($west, [um [$box xMin]])}]
        set east   [expr {max($east, [um [$box xMax]])}]
        set bottom [expr {min($bottom, [um [$box yMin]])}]
    }
    if {$x < $west} { return west }
    if {$x > $east} { return east }
    if {$y < $bottom} { return strip }
    return other
}
# Before the tree a spare flop's clock pin is on the clock root; after it,
# on a net that the root reaches through the tree's buffers and inverters.
proc on_clock_tree {net root} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {$net eq $root} { return 1 }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL" || ![is_repeater [[$driver getInst] getMaster]]} { return 0 }
        set next "NULL"
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { set next [$iterm getNet] }
        }
        set net $next
    }
    return 0
}
set groups [dict create]
set spare_area 0.0
set cell_area 0.0
set bad_spares {}
set clock_net [[$block findBTerm clk] getNet]
foreach inst $cells {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_(\w+)$} $name -> group kind]} continue
    set spare_area [expr {$spare_area + [um [$box getDX]] * [um [$box getDY]]}]
    dict lappend groups $group [list $kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]]]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} { lappend bad_spares "$name not fixed" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            if {$net eq "NULL"} { lappend bad_spares "$name/[[$iterm getMTerm] getName] without supply" }
            continue
        }
        if {[$iterm isOutputSignal]} {
            # A tie cell drives its group's tie net and nothing else.
            if {[string match tie* $kind]} {
                if {$net eq "NULL" || ![string match spare_${group}_lo* [$net getName]]} {
                    lappend bad_spares "$name output not on its tie net"
                } else {
                    foreach load [$net getITerms] {
                        if {![string match spare_${group}_* [[$load getInst] getName]]} {
                            lappend bad_spares "$name drives [[$load getInst] getName]"
                        }
                    }
                }
            } elseif {$net ne "NULL"} {
                lappend bad_spares "$name/[[$iterm getMTerm] getName] drives [$net getName]"
            }
        } elseif {$net eq "NULL"} {
            lappend bad_spares "$name/[[$iterm getMTerm] getName] floating"
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            if {![on_clock_tree $net $clock_net]} {
                lappend bad_spares "$name/CLK on [$net getName], not the clock root or its tree"
            }
        } elseif {![string match spare_${group}_lo* [$net getName]]} {
            lappend bad_spares "$name/[[$iterm getMTerm] getName] on [$net getName]"
        }
    }
}
set counts [dict create]
set incomplete {}
# The top's column groups hold no flop.
dict for {group members} $groups {
    set x0 [tcl::mathfunc::min {*}[lmap one $members { lindex $one 1 }]]
    set x1 [tcl::mathfunc::max {*}[lmap one $members { lindex $one 3 }]]
    set y  [lindex [lindex $members 0] 2]
    set region [spare_region [expr {($x0 + $x1) / 2}] $y]
    dict incr counts $region
    set want $spare_kinds
    if {$design eq "rxbf_top" && $region in {west east}} {
        set want [lsearch -all -inline -not -exact $spare_kinds flop]
    }
    if {[lsort [lmap one $members { lindex $one 0 }]] ne [lsort $want]} { lappend incomplete $group }
}
set short {}
set planned 0
foreach {region want} $spare_plan {
    incr planned $want
    set have [expr {[dict exists $counts $region] ? [dict get $counts $region] : 0}]
    if {$have < $want} { lappend short "$region $have of $want" }
}
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}]
check [expr {[dict size $groups] == $planned && [llength $short] == 0 && [llength $incomplete] == 0 &&
             [llength $bad_spares] == 0 && $share >= 1.0 && $share <= 2.0}] "spares" \
    [format "%d groups of %d planned (%s), short: %s, incomplete: %s, %.0f um2 = %.2f%% of the standard-cell area (plan 1 to 2%%), faults: %s" \
         [dict size $groups] $planned $counts $short $incomplete $spare_area $share [lrange $bad_spares 0 4]]

puts [expr {$failed ? "check_floorplan: $failed FAILED" : "check_floorplan: all passed"}]
if {$failed} {
    exit 1
}
