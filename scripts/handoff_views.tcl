# ==============================================================================
# handoff_views.tcl : Parasitics, timing views and SDC of one level
# ==============================================================================

# One session for each corner (VIEW_CORNER) writes the level's SPEF and, for
# the top, its Liberty view and LEF. One session for each mode (VIEW_MODE)
# writes the level's SDC, after the corner sessions.
foreach name {VIEW_LEVEL VIEW_DB VIEW_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_views: $name is not set"
    }
}
set level  $::env(VIEW_LEVEL)
set views  $::env(VIEW_DIR)
set mode   [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set corner [expr {$mode eq "" ? $::env(VIEW_CORNER) : "slow"}]
set kit    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Sign-off times the slow corner with 1.12 times the extracted capacitance
# and the fast corner with 0.88 times, so the views carry the same.
switch $corner {
    slow { set cells slow_1p08V_125C; set memory slow_1p08V_125C; set scale 1.12 }
    typ  { set cells typ_1p20V_25C;   set memory typ_1p20V_25C;   set scale 1.0 }
    fast { set cells fast_1p32V_m40C; set memory fast_1p32V_m55C; set scale 0.88 }
    default { error "handoff_views: VIEW_CORNER is $corner, expected slow, typ or fast" }
}
switch $level {
    rxbf_part { set macro RM_IHPSG13_2P_256x16_c2_bm_bist }
    rxbf_top  { set macro RM_IHPSG13_1P_256x64_c2_bm_bist }
    default   { error "handoff_views: VIEW_LEVEL is $level, expected rxbf_part or rxbf_top" }
}
if {$mode ni {"" func shift}} {
    error "handoff_views: VIEW_MODE is $mode, expected func or shift"
}

read_liberty $kit/lib/sg13g2_stdcell_$cells.lib
read_liberty $srams/${macro}_$memory.lib
if {$level eq "rxbf_top"} {
    read_liberty $::env(VIEW_PART_VIEWS)/rxbf_part_$corner.lib
}
read_db $::env(VIEW_DB)
file mkdir $views

# ------------------------------------------------------------------------------
# SDC of one mode
# ------------------------------------------------------------------------------
# The constraints place the port budgets at the register nearest the mean
# clock arrival, which needs the tree and its parasitics.
if {$mode ne ""} {
    read_spef $views/${level}_slow.spef
    set ::clock_tree_built 1
    set ::env(RXBF_MODE) $mode
    read_sdc constraints/$level/$mode.sdc
    read_sdc constraints/$level/scan.sdc
    set_propagated_clock [all_clocks]

    # The 140 MHz grade's SDC (RXBF_PERIOD=7.14) is written beside the default
    set grade ""
    if {[info exists ::env(RXBF_PERIOD)] && $::env(RXBF_PERIOD) eq "7.14"} {
        set grade _140
    }
    write_sdc -no_timestamp $views/${level}_$mode$grade.sdc
    puts "handoff_views: $views/${level}_$mode$grade.sdc"
    exit
}

# ------------------------------------------------------------------------------
# Parasitics of one corner
# ------------------------------------------------------------------------------
set rules $kit/IHP_rcx_patterns.rules
if {[info exists ::env(RCX_RULES)] && $::env(RCX_RULES) ne ""} {
    set rules $::env(RCX_RULES)
}
extract_parasitics -ext_model_file $rules
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $views/${level}_$corner.spef
puts "handoff_views: $views/${level}_$corner.spef"

# ------------------------------------------------------------------------------
# Timing view and abstract of the top
# ------------------------------------------------------------------------------
if {$level eq "rxbf_top"} {
    # write_timing_model counts an input's driving cell into every arc, so the
    # constraints are read with set_driving_cell left out, and in mode views,
    # which leaves scan_en free so that the view carries its checks.
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    set ::env(RXBF_MODE) views
    read_sdc constraints/rxbf_top/func.sdc
    read_sdc constraints/rxbf_top/scan.sdc
    set_propagated_clock [all_clocks]
    unset_timing_derate
    read_spef $views/rxbf_top_$corner.spef
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name rxbf_top_$corner $views/rxbf_top_$corner.lib
    puts "handoff_views: $views/rxbf_top_$corner.lib"
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $views/rxbf_top.lef
        puts "handoff_views: $views/rxbf_top.lef"
    }
}
