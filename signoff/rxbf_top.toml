include = "signoff/rxbf_top.limits.toml"
design = "designs/rxbf_top.json"

[files]
synth = "build/rxbf_top/results/ihp-sg13g2/rxbf_top/base/1_2_yosys.v"
odb = "build/rxbf_top/results/ihp-sg13g2/rxbf_top/base/6_final.odb"
gds = "build/rxbf_top/results/ihp-sg13g2/rxbf_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxbf_top/func.sdc", "constraints/rxbf_top/scan.sdc"]
vars = { RXBF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rxbf_top/shift.sdc", "constraints/rxbf_top/scan.sdc"]
vars = { RXBF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped at the floorplan and stitched by location after global placement, each clk chain ahead of a partition chain; the scan ports stand in the RTL with scan_out[16] tied low"

[[macro]]
name = "rxbf_part"
lef = "build/rxbf_part/views/rxbf_part.lef"
gds = "build/rxbf_part/results/ihp-sg13g2/rxbf_part/base/6_final.gds"
lib = { slow = "build/rxbf_part/views/rxbf_part_slow.lib", typical = "build/rxbf_part/views/rxbf_part_typ.lib", fast = "build/rxbf_part/views/rxbf_part_fast.lib" }
