include = "signoff/rxbf_top.limits.toml"
design = "designs/rxbf_top.json"

[files]
synth = "build/rxbf_top/results/ihp-sg13g2/rxbf_top/base/1_2_yosys.v"
odb = "build/rxbf_top/results/ihp-sg13g2/rxbf_top/base/6_final.odb"
gds = "build/rxbf_top/results/ihp-sg13g2/rxbf_top/base/6_final.gds"

# The 160 MHz grade: 6.25 ns at the slow corner, within the specification's
# longest period of 7.14 ns
[[goal]]
figure = "period_ns"
max = 6.25

# Writes abandoned by presetn, also in the 140 MHz grade
[[extra_bench]]
top      = "apb_abandon_tb"
files    = ["tests/apb_abandon_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +grade=140", "+seed=3 +grade=140"]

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
reason = "scan flops are swapped at the floorplan and stitched by location after global placement; each clk chain runs from its scan_in port through a partition chain, as the RTL connects them, and then through a top segment to its scan_out port, so the scan_out ports are driven by the stitching; the scan ports stand in the RTL with scan_out[16] tied low and scan_in[16] unread"

[[macro]]
name = "rxbf_part"
lef = "build/rxbf_part/views/rxbf_part.lef"
gds = "build/rxbf_part/results/ihp-sg13g2/rxbf_part/base/6_final.gds"
lib = { slow = "build/rxbf_part/views/rxbf_part_slow.lib", typical = "build/rxbf_part/views/rxbf_part_typ.lib", fast = "build/rxbf_part/views/rxbf_part_fast.lib" }

# The interface ignores the byte offset of the word-aligned registers.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word-aligned byte addresses, and apb_paddr[1:0] is ignored as the interface specifies"

# Crossings between clk and pclk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge", "u_apb_bridge.alive"]
reason = "four-phase request and acknowledge of the APB bridge, and the clk side's out-of-reset flag, each through a two-stage synchronizer"

# In mode shift scan_en is timed, not held, so the crossing search runs with
# test_mode high, where the reset pins bypass their synchronizers.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "with test_mode high the reset synchronizers are bypassed and rst_n and presetn drive the registers directly, as asynchronous resets (specification, section 2, table of clocks and resets)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "rst_n is asserted asynchronously and released through the two-stage reset synchronizer of clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
reason = "presetn is asserted asynchronously and released through the two-stage reset synchronizer of pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.reg_addr", "u_apb_bridge.reg_wdata", "u_apb_bridge.reg_write"]
reason = "the access is held in pclk registers (held_addr, held_wdata and held_write, which synthesis names after the bridge outputs that they drive) that load only while request and acknowledge are low, and each register group's copy in the clk domain takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.read_data", "u_apb_bridge.read_error"]
reason = "read data and error are held in clk registers until the acknowledge falls, and the pclk side takes them on the synchronized acknowledge"
