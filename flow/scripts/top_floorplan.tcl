# ==============================================================================
# top_floorplan.tcl : Top-level pins and scan flop swap
# ==============================================================================

source $::env(RXBF_ROOT)/flow/scripts/pins.tcl
source $::env(RXBF_ROOT)/flow/scripts/top_layout.tcl
source $::env(RXBF_ROOT)/flow/scripts/fence.tcl

set layout [::top_layout]
lassign [dict get $layout u_part0] part0_x part_y
lassign [dict get $layout core] core_x0 core_y0 core_x1 core_y1

# ------------------------------------------------------------------------------
# West pins
# ------------------------------------------------------------------------------
# Each input sits at the height of the u_part0 pin that its west column
# register drives.
for {set i 0} {$i < 192} {incr i} {
    place_edge_pin "adc_data\[$i\]" Metal3 west [expr {$part_y + [::part_pin_height "smp_w_data\[$i\]"]}]
}
place_edge_pin adc_valid Metal3 west [expr {$part_y + [::part_pin_height {smp_w_valid[0]}]}]
for {set i 0} {$i < 128} {incr i} {
    place_edge_pin "tx_in\[$i\]" Metal5 west [expr {$part_y + [::part_pin_height "tx_w\[$i\]"]}]
}

# ------------------------------------------------------------------------------
# East pins
# ------------------------------------------------------------------------------
for {set i 0} {$i < 128} {incr i} {
    place_edge_pin "tx_out\[$i\]" Metal5 east [expr {$part_y + [::part_pin_height "tx_e\[$i\]"]}]
}

# The pixel stream leaves beside the partial sum that the east column weights.
set sum_low  [expr {$part_y + [::part_pin_height {sum_e[0]}]}]
set sum_high [expr {$part_y + [::part_pin_height {cnt_e[4]}]}]
spread_pins [concat [bus_names pix_data 0 15] pix_beam pix_valid] Metal3 east \
    [expr {$sum_low - 20.0}] [expr {$sum_high + 20.0}] 0.42

# ------------------------------------------------------------------------------
# South pins
# ------------------------------------------------------------------------------
# Pins sit in the gaps between the law SRAMs: APB and its clock in the
# western gap, the core clock and law stream in the middle, the scan enables
# in the east.
set gap        [dict get $layout law_gap]
set sram_width [dict get $layout sram_width]
proc gap_span {layout k} {
    lassign [dict get $layout u_law_sram$k] x y
    set end [expr {$x + [dict get $layout sram_width]}]
    return [list [expr {$end + 10.0}] [expr {$end + [dict get $layout law_gap] - 10.0}]]
}

proc place_south_pins {names span} {
    lassign $span low high
    set slot [expr {floor(($high - $low) / [llength $names] / 0.48) * 0.48}]
    if {$slot < 0.96} {
        error "[llength $names] pins do not fit between $low and $high um"
    }
    set x [expr {round(($low + ($high - $low - $slot * ([llength $names] - 1)) / 2.0) / 0.48) * 0.48}]
    set index 0
    foreach name $names {
        place_edge_pin $name [lindex {Metal2 Metal4} [expr {$index % 2}]] south $x
        set x [expr {$x + $slot}]
        incr index
    }
}

set apb_pins [concat pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr \
    [bus_names apb_paddr 0 11] [bus_names apb_pwdata 0 31] [bus_names apb_prdata 0 31]]
set law_pins [concat [bus_names law_data 0 31] law_beam law_first clk rst_n \
    law_last law_valid law_ready [bus_names law_data 32 63]]
# Each partition's scan ports sit in the gap nearest its own scan pins,
# because scan_in[4p+j] drives u_part<p> directly and its 50% input budget
# left no time for a wire across the strip (run T14: scan_in[7] to u_part1
# missed setup by 0.10 ns from the eastern gap). u_part0's ports take the
# gap west of the first law SRAM.
proc scan_pins {part} {
    set low  [expr {4 * $part}]
    set high [expr {4 * $part + 3}]
    return [concat [bus_names scan_in $low $high] [bus_names scan_out $low $high]]
}
lassign [dict get $layout u_law_sram0] first_x first_y
lassign [dict get $layout core] core_left

place_south_pins [scan_pins 0] [list [expr {$core_left + 10.0}] [expr {$first_x - 10.0}]]
place_south_pins [concat $apb_pins [scan_pins 1]] [gap_span $layout 0]
place_south_pins [concat $law_pins [scan_pins 2]] [gap_span $layout 1]
place_south_pins [concat scan_en test_mode [scan_pins 3] scan_in\[16\] scan_out\[16\]] [gap_span $layout 2]

# ------------------------------------------------------------------------------
# Columns
# ------------------------------------------------------------------------------
# The west column holds the sample and transmit input registers, the east
# column the transmit output register and the coherence weighting, each
# fenced beside the partition row so that the placer keeps them at the edge
# they serve.

set part_height [dict get $layout part_height]
set part3_x     [lindex [dict get $layout u_part3] 0]
set part_end    [expr {$part3_x + [dict get $layout part_width]}]
# The fence proc rounds inward to the site grid, so the inner edges start one
# site closer to the partitions and the channels stay within 40 um.
fence west_column [list $core_x0 $part_y [expr {$part0_x - 40.0 + 0.48}] [expr {$part_y + $part_height}]] \
    {west_samples* tx_west* sample_valid*}
fence east_column [list [expr {$part_end + 40.0 - 0.48}] $part_y $core_x1 [expr {$part_y + $part_height}]] \
    {tx_out* u_coherence/*}

# Each partition's configuration group sits below the partition, under the
# span of its coarse and apod pins, so that the group's 96 outputs stay short
# and only the access copy and the commit cross the strip.
set master [[ord::get_db] findMaster rxbf_part]
set dbu    [dict get $layout dbu]
set pins_x0 1e9
set pins_x1 -1e9
foreach mterm [$master getMTerms] {
    if {![string match coarse* [$mterm getName]] && ![string match apod* [$mterm getName]]} continue
    set box [$mterm getBBox]
    set pins_x0 [expr {min($pins_x0, [$box xMin] / double($dbu))}]
    set pins_x1 [expr {max($pins_x1, [$box xMax] / double($dbu))}]
}
if {$pins_x1 < $pins_x0} {
    error "top_floorplan: the partition has no coarse or apod pins"
}
# The partition's eight focusing-bit registers join its group there, because
# each drives a partition pin and only its load enable and next value come
# from the law sequencer. Placed by the sequencer's logic, foc_bits[14] drove
# 1.3 mm of wire from a _1 flop in run T11 and missed the capacitance limit.
# So does the partition's reset register, which took the reset 2.515 ns
# outside against the partition's 2.5 ns while one net served all four
# partitions (run T19).
for {set k 0} {$k < 4} {incr k} {
    set part_x [lindex [dict get $layout u_part$k] 0]
    set members [list "u_reg_file/g_part*${k}*.u_group/*" "g_part_reset*${k}*.u_reset/*"]
    for {set bit [expr {8 * $k}]} {$bit < 8 * $k + 8} {incr bit} {
        lappend members "u_law_seq/foc_bits??${bit}??\$_*"
    }
    fence register_group$k [list [expr {$part_x + $pins_x0 - 40.0}] [expr {$part_y - 200.0}] \
                                 [expr {$part_x + $pins_x1 + 40.0}] [expr {$part_y - 5.0}]] $members
}

# Law words
# Each law SRAM's read data goes straight into a word register of its own,
# and a band above the SRAM's pin edge holds that register, so the read
# data, which arrives late in the cycle, drives a short wire. The SRAM
# output pins allow 64 fF, and in run T11 a word register 424 um from its
# pin put 97 fF on it.
set sram_height [expr {[[[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist] getHeight] / double($dbu)}]
for {set beam 0} {$beam < 2} {incr beam} {
    for {set bank 0} {$bank < 2} {incr bank} {
        lassign [dict get $layout u_law_sram[expr {2 * $beam + $bank}]] sram_x sram_y
        fence law_word$beam$bank [list $sram_x [expr {$sram_y + $sram_height + 20.0}] \
                                       [expr {$sram_x + $sram_width}] [expr {$sram_y + $sram_height + 80.0}]] \
            [list "u_law_seq/g_word??${beam}??.bank${bank}_word*"]
    }
}

# ------------------------------------------------------------------------------
# Scan flop swap
# ------------------------------------------------------------------------------
source $::env(RXBF_ROOT)/flow/scripts/scan_swap.tcl
