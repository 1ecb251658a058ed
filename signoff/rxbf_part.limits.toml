# Margay-RXBF partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.14

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.215]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Outline for the specified 52% utilization: 287,800 um2 of cells at RTL
# freeze and four SRAMs of 57,521 um2, within about one point either way
[[goal]]
figure = "die_area_um2"
min = 1000000
max = 1026000
