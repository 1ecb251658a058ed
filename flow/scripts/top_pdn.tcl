# ==============================================================================
# top_pdn.tcl : Top-level power grid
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
# TopMetal2 runs across the whole die and is the supply pin layer. TopMetal1
# runs upright wherever no partition stands (strip, columns and channels),
# joined down to the Metal1 rails.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 40.0 -offset 10.0 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Partition grid
# ------------------------------------------------------------------------------
# The partitions' TopMetal1 straps are their supply pins, joined by vias
# alone to the TopMetal2 straps above.
define_pdn_grid -name partition -macro -cells rxbf_part -voltage_domains CORE \
    -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Law SRAM grid
# ------------------------------------------------------------------------------
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist \
    -voltage_domains CORE -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
# The Metal5 straps are 4 um wide, because pdngen placed no TopVia1 in the
# 2 um by 2 um crossings of 2 um straps with the 2 um TopMetal1 straps, and the
# law SRAMs were then left off the grid (PSM-0069).
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
