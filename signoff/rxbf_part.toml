include = "signoff/rxbf_part.limits.toml"
design = "designs/rxbf_part.json"

[files]
synth = "build/rxbf_part/results/ihp-sg13g2/rxbf_part/base/1_2_yosys.v"
odb = "build/rxbf_part/results/ihp-sg13g2/rxbf_part/base/6_final.odb"
gds = "build/rxbf_part/results/ihp-sg13g2/rxbf_part/base/6_final.gds"

# The 160 MHz grade: 6.25 ns at the slow corner, within the specification's
# longest period of 7.14 ns
[[goal]]
figure = "period_ns"
max = 6.25

[[mode]]
name = "func"
sdc = ["constraints/rxbf_part/func.sdc", "constraints/rxbf_part/scan.sdc"]
vars = { RXBF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rxbf_part/shift.sdc", "constraints/rxbf_part/scan.sdc"]
vars = { RXBF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped at the floorplan and stitched by location after global placement; the scan ports stand in the RTL with scan_out tied low"

# Port budgets of the partition, which hold in all four positions. The SDC
# gives each group of 48 sample bits and its valid its own input delay; the
# entries below bind the least of them. The SDC's budgets are shares of the
# period, and the figures here are their values at the 160 MHz grade.
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0, 4.185]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0, 36.95]

[[timing.port]]
name = ["test_mode"]
input_ns = [0, 0]

[[timing.port]]
name = ["pos*"]
modes = ["func"]
input_ns = [0, 0.25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0, 18]
output_ns = [0, 18]

[[timing.port]]
name = ["smp_w_data*", "smp_w_valid*"]
modes = ["func"]
input_ns = [0, 1.528]

[[timing.port]]
name = ["smp_e_data*", "smp_e_valid*"]
modes = ["func"]
output_ns = [0, 2.275]

[[timing.port]]
name = ["tx_w*"]
modes = ["func"]
input_ns = [0, 2.981]

[[timing.port]]
name = ["tx_e*"]
modes = ["func"]
output_ns = [0, 3.147]

[[timing.port]]
name = ["sum_w*", "cnt_w*"]
modes = ["func"]
input_ns = [0, 1.406]

[[timing.port]]
name = ["sum_e*", "cnt_e*"]
modes = ["func"]
output_ns = [0, 4.722]

[[timing.port]]
name = ["coarse*", "apod*", "rst_n"]
modes = ["func"]
input_ns = [0, 2.187]

[[timing.port]]
name = ["foc_bits*"]
modes = ["func"]
input_ns = [0, 1.312]

[[timing.port]]
name = ["delay_sat*"]
modes = ["func"]
output_ns = [0, 3.847]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 15

# The top's law memories, which the bench around the partition needs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
