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

# Outline for the specified 52% utilization with four SRAMs of 57,521 um2:
# 287,800 um2 of cells at RTL freeze (about 1,013,000 um2), and room for
# the 160 MHz grade's cell area from about 276,000 to 305,000 um2
[[goal]]
figure = "die_area_um2"
min = 990000
max = 1046000
