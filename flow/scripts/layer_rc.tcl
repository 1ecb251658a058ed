# ==============================================================================
# layer_rc.tcl : Layer RC fitted to the sign-off extraction
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Wire capacitance per um of the top's routed nets in run T9, fitted to
# sign-off's extraction at the slow corner (runs/rc-correlation.rst). The
# platform's figures put Metal5 at 0.40 times the extraction, so the long
# strip nets on Metal5 were repaired to a third of their real load, and
# Metal2 and Metal4 nearly twice too high. Sign-off scales the same
# extraction by 1.12 at the slow corner and 0.88 at the fast one.
foreach {layer capacitance} {
    Metal2 9.17E-05
    Metal3 1.73E-04
    Metal4 9.57E-05
    Metal5 2.14E-04
} {
    set_layer_rc -corner slow -layer $layer -capacitance $capacitance
    set_layer_rc -corner fast -layer $layer -capacitance [expr {$capacitance * 0.88 / 1.12}]
}
