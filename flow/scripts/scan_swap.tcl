# ==============================================================================
# scan_swap.tcl : Swap flops for scan flops
# ==============================================================================

set_dft_config -clock_mixing no_mix
scan_replace

# Scan enables join scan_en now so that placement and repair see the net.
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL"} continue
    set enable [$inst findITerm SCE]
    if {[$enable getNet] eq "NULL"} {
        $enable connect $scan_enable
    }
    incr swapped
}
puts "scan_swap: $swapped scan flops"
if {$swapped == 0} {
    error "scan_swap: no flop was swapped"
}
