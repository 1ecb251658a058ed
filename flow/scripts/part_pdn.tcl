# ==============================================================================
# part_pdn.tcl : Partition power grid
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# TopMetal1 straps run over the whole partition and are its supply pins, which
# the top joins from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0  -pitch 60.0 -offset 15.0 \
    -extend_to_boundary

# In the channel between the two southern SRAMs the pattern above leaves
# VDD two straps (x = 467.8 and 527.8 um) and VSS one (497.8 um), and the
# VSS drop rose to 0.247% there in run C24. One more VSS strap midway
# between 497.8 and 527.8 um gives VSS a second via stack to each rail.
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 510.0 \
    -nets VSS -number_of_straps 1 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# The SRAM supply pins run upright on Metal4, so Metal5 straps cross them and
# reach up to TopMetal1.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x16_c2_bm_bist \
    -voltage_domains CORE -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

