# ==============================================================================
# report_placed.tcl : Cells, slack, paths and congestion after placement
# ==============================================================================

# Run in openroad from the project root with REPORT_DB, REPORT_SDC,
# REPORT_SLOW and REPORT_FAST (Liberty files of each corner).
define_corners slow fast
foreach lib $::env(REPORT_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(REPORT_FAST) { read_liberty -corner fast $lib }
read_db $::env(REPORT_DB)

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------
# A global route in this session only, as the estimate of congestion.
source $::env(RXBF_ROOT)/flow/scripts/fastroute.tcl
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORT_CONGESTION)

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set counts [dict create all 0 buffers 0 ties 0 flops 0 scan 0 gates 0 macros 0]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isFiller]} continue
    dict incr counts all
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master getType] eq "BLOCK"} { dict incr counts macros }
    if {[string match {sg13g2_buf_*} $name] || [string match {sg13g2_dlygate*} $name]} { dict incr counts buffers }
    if {[string match {sg13g2_tie*} $name]} { dict incr counts ties }
    if {[$master findMTerm SCD] ne "NULL"} { dict incr counts scan }
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} { dict incr counts flops }
    if {[string match {sg13g2_slgcp*} $name]} { dict incr counts gates }
}
set logic [expr {[dict get $counts all] - [dict get $counts buffers] - [dict get $counts ties] - [dict get $counts macros]}]
puts [format "cells              %6d" [dict get $counts all]]
puts [format "logic cells        %6d  (buffers and ties aside)" $logic]
puts [format "buffers            %6d" [dict get $counts buffers]]
puts [format "flops              %6d  (%d with scan)" [dict get $counts flops] [dict get $counts scan]]
puts [format "clock gates        %6d" [dict get $counts gates]]
puts [format "macros             %6d" [dict get $counts macros]]
puts [format "cell area          %9.0f um2" $area]

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
foreach sdc $::env(REPORT_SDC) { read_sdc $sdc }
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

puts [format "setup WNS slow     %7.3f ns" [sta::worst_slack -corner slow -max]]
puts [format "setup TNS slow     %7.3f ns" [sta::total_negative_slack -corner slow -max]]
puts [format "hold WNS fast      %7.3f ns" [sta::worst_slack -corner fast -min]]
puts [format "hold TNS fast      %7.3f ns" [sta::total_negative_slack -corner fast -min]]

report_checks -corner slow -path_delay max -group_path_count 8 -format end
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 3
report_checks -corner fast -path_delay min -group_path_count 4 -format end
