# ==============================================================================
# flat_netlist.tcl : Timing netlist of one level for flat timing
# ==============================================================================

# Run in openroad with NETLIST_DB, NETLIST_LIBS (Liberty files of one corner)
# and NETLIST_OUT. With NETLIST_SPEF set, the placement parasitics of the
# database are estimated and written there too.
foreach name {NETLIST_DB NETLIST_LIBS NETLIST_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat_netlist: $name is not set"
    }
}
foreach file [concat $::env(NETLIST_DB) $::env(NETLIST_LIBS)] {
    if {![file exists $file]} {
        error "flat_netlist: $file is missing"
    }
}

foreach lib $::env(NETLIST_LIBS) {
    read_liberty $lib
}
read_db $::env(NETLIST_DB)

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
# The flow's final netlist leaves out the antenna diodes as physical cells,
# but the extracted SPEF routes through their pins, so every net with a diode
# would lose the loads beyond it. Only fill and decap cells are left out here.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller]} {
            lappend fillers [$master getName]
        }
    }
}
file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog -remove_cells $fillers $::env(NETLIST_OUT)
puts "flat_netlist: $::env(NETLIST_OUT) from $::env(NETLIST_DB)"

# ------------------------------------------------------------------------------
# Estimated parasitics
# ------------------------------------------------------------------------------
if {[info exists ::env(NETLIST_SPEF)] && $::env(NETLIST_SPEF) ne ""} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(NETLIST_SPEF)
    puts "flat_netlist: $::env(NETLIST_SPEF) estimated from the placement"
}
