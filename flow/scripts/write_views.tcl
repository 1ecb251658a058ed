# ==============================================================================
# write_views.tcl : Partition abstract and timing view
# ==============================================================================

# One corner a session, because with several corners loaded every view takes
# the slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)
set kit    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

switch $corner {
    slow { set cells slow_1p08V_125C; set memory slow_1p08V_125C }
    fast { set cells fast_1p32V_m40C; set memory fast_1p32V_m55C }
    typ  { set cells typ_1p20V_25C;   set memory typ_1p20V_25C }
    default { error "VIEW_CORNER is $corner, expected slow, fast or typ" }
}

read_liberty $kit/lib/sg13g2_stdcell_$cells.lib
read_liberty $srams/RM_IHPSG13_2P_256x16_c2_bm_bist_$memory.lib
read_db $::env(VIEW_DB)

# The tree is built, so the view's arcs carry the partition's insertion
# delay and its clock pin gets min_clock_tree_path and max_clock_tree_path,
# which the top's tree builder balances against.
set ::clock_tree_built 1
read_sdc constraints/rxbf_part/func.sdc
read_sdc constraints/rxbf_part/scan.sdc
set_propagated_clock [all_clocks]

# The top derates the view's arcs as cell delays, so they are written
# without the partition's own derates.
unset_timing_derate

# The flow extracts one nominal SPEF. Sign-off scales its capacitance by
# 1.12 at the slow corner and 0.88 at the fast one, and the view does the
# same, or the top would time a partition output 0.07 ns faster at the slow
# corner than flat timing does (run T12).
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    set scale [dict get {slow 1.12 typ 1.00 fast 0.88} $corner]
    set channel [open $::env(VIEW_SPEF) r]
    set text [read $channel]
    close $channel
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
        error "write_views: $::env(VIEW_SPEF) has no '*C_UNIT 1 PF' line"
    }
    set scaled $views/rxbf_part_$corner.spef
    file mkdir $views
    set channel [open $scaled w]
    puts -nonewline $channel $text
    close $channel
    read_spef $scaled
} else {
    source $kit/setRC.tcl
    estimate_parasitics -placement
}

# The view carries no source latency, the top's tree supplies it.
set_clock_latency -source 0 [all_clocks]

file mkdir $views
write_timing_model -library_name rxbf_part_$corner $views/rxbf_part_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/rxbf_part.lef
}

# The mean clock arrival at the partition's registers and their number, from
# the partition's clock pin, which the view does not carry. The top's flow
# weighs them with its own registers to estimate the mean arrival over both
# levels, from which flat timing counts the top's port budgets
# (hold_budget.tcl).
# It is measured after the view is written, since the measurement's timing
# update changed an arc of the fast view by 0.029 ns when it came first.
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
if {[dict size $clock_means] != 1 || [dict size $clock_pins] == 0} {
    error "write_views: clock clk reaches no register with a propagated arrival\
           (means: $clock_means)"
}
set channel [open $views/rxbf_part_$corner.arrival w]
puts $channel "# Written by flow/scripts/write_views.tcl: clock clk at the $corner corner, from the clock pin"
puts $channel "registers [dict size $clock_pins]"
puts $channel [format "mean_ns %.6f" [sta::time_sta_ui [lindex $clock_means 1]]]
close $channel
