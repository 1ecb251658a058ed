# ==============================================================================
# part_floorplan.tcl : Partition pins and scan flop swap
# ==============================================================================

source $::env(RXBF_ROOT)/flow/scripts/pins.tcl
source $::env(RXBF_ROOT)/flow/scripts/fence.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set sram [[ord::get_db] findMaster RM_IHPSG13_2P_256x16_c2_bm_bist]
set sram_width  [expr {[$sram getWidth]  / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set halo 20.0

# ------------------------------------------------------------------------------
# West and east pins
# ------------------------------------------------------------------------------
# The middle band between the SRAM rows carries every east-west bus.
set band_low  [expr {$core_y0 + $sram_height + $halo}]
set band_high [expr {$core_y1 - $sram_height - $halo}]

# Sample bits are interleaved by group of 48, so that smp_w_data[i+48] sits
# one slot above smp_e_data[i] and every feedthrough stays nearly straight.
# The group valids are interleaved the same way in the middle of the bus.
set west_samples {}
set east_samples {}
for {set bit 0} {$bit < 48} {incr bit} {
    for {set group 0} {$group < 4} {incr group} {
        set index [expr {48 * $group + $bit}]
        lappend west_samples "smp_w_data\[$index\]"
        lappend east_samples [expr {$group < 3 ? "smp_e_data\[$index\]" : ""}]
    }
    if {$bit == 23} {
        for {set group 0} {$group < 4} {incr group} {
            lappend west_samples "smp_w_valid\[$group\]"
            lappend east_samples [expr {$group < 3 ? "smp_e_valid\[$group\]" : ""}]
        }
    }
}

set west_buses [concat [bus_names tx_w 0 63] [bus_names sum_w 0 23] \
                       [bus_names cnt_w 0 4] [bus_names tx_w 64 127]]
set east_buses [string map {tx_w tx_e sum_w sum_e cnt_w cnt_e} $west_buses]

set positions [spread_pins $west_samples Metal3 west $band_low $band_high 0.42]
foreach {west y} $positions east $east_samples {
    if {$east ne ""} {
        place_edge_pin $east Metal3 east $y
    }
}
set positions [spread_pins $west_buses Metal5 west $band_low $band_high 0.42]
foreach {west y} $positions east $east_buses {
    place_edge_pin $east Metal5 east $y
}

# ------------------------------------------------------------------------------
# South pins
# ------------------------------------------------------------------------------
# The gap between the two southern SRAMs takes the strip's signals, the clock
# in its middle.
set gap_low  [expr {$core_x0 + $sram_width + 5.0}]
set gap_high [expr {$core_x1 - $sram_width - 5.0}]

set south [concat \
    [bus_names scan_in 0 3] scan_en test_mode [bus_names coarse 0 31] \
    [bus_names apod 0 15] [bus_names foc_bits 0 3] [bus_names pos 0 1] delay_sat\[0\] \
    rst_n clk \
    delay_sat\[1\] [bus_names foc_bits 4 7] [bus_names apod 16 31] \
    [bus_names coarse 32 63] [bus_names scan_out 0 3]]
set slot [expr {floor(($gap_high - $gap_low) / [llength $south] / 0.48) * 0.48}]
set x [expr {round(($gap_low + ($gap_high - $gap_low - $slot * ([llength $south] - 1)) / 2.0) / 0.48) * 0.48}]
set index 0
foreach name $south {
    place_edge_pin $name [lindex {Metal2 Metal4} [expr {$index % 2}]] south $x
    set x [expr {$x + $slot}]
    incr index
}

# ------------------------------------------------------------------------------
# Scan flop swap
# ------------------------------------------------------------------------------
# scan_replace crashes once the power grid exists, so flops are swapped here
# and stitched by location after global placement.
source $::env(RXBF_ROOT)/flow/scripts/scan_swap.tcl

# ------------------------------------------------------------------------------
# Partial-sum output registers
# ------------------------------------------------------------------------------
# The sum and count registers are fenced beside their east pins, so that
# the next instance or the top's east column receives them from a short
# wire. Placed among the channel logic, they left their path to the pins
# 0.15 to 0.22 ns over the partition's 1.5 ns share (run T19), while the
# path into them from sum_w has 5.1 ns.
set sum_low  1e9
set sum_high -1e9
foreach bterm [$block getBTerms] {
    if {![string match sum_e* [$bterm getName]] && ![string match cnt_e* [$bterm getName]]} continue
    set box [$bterm getBBox]
    set sum_low  [expr {min($sum_low, [$box yMin] / double($dbu))}]
    set sum_high [expr {max($sum_high, [$box yMax] / double($dbu))}]
}
if {$sum_high < $sum_low} {
    error "part_floorplan: no sum_e or cnt_e pins"
}
fence sum_east [list [expr {$core_x1 - 40.0}] [expr {$sum_low - 20.0}] $core_x1 [expr {$sum_high + 20.0}]] \
    {u_sum/sum_e* u_sum/cnt_e*}
