# ==============================================================================
# sim_checks.mk : Scan shift, reset and latency simulations
# ==============================================================================

SIM_DIR     := $(abspath $(BUILD))/simchecks
TOP_DESIGN  := designs/rxbf_top.json
KIT_CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAMS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_LEFS    := $(FLOW_HOME)/platforms/ihp-sg13g2/lef

# The synthesized netlists serve until the final ones exist, for example
# make latency-count LATENCY_NETLISTS="$(TOP_DB)/6_final.v $(PART_DB)/6_final.v"
PART_SCAN_NETLIST ?= $(PART_DB)/6_final.v
TOP_SCAN_NETLIST  ?= $(TOP_DB)/6_final.v
RESET_NETLISTS    ?= $(TOP_DB)/1_2_yosys.v $(PART_DB)/1_2_yosys.v
LATENCY_NETLISTS  ?= $(TOP_DB)/1_2_yosys.v $(PART_DB)/1_2_yosys.v

# ==============================================================================
# Scan shift
# ==============================================================================
# The kit's flops change Q in the same time step as their clock, so Icarus
# can shift two stages at once behind a clock tree. The run-time copy of the
# models gives Q and Q_N 0.1 ns.
SIM_CELLS  := $(SIM_DIR)/models/sg13g2_stdcell.v
SIM_MODELS  = $(SIM_CELLS) $(KIT_CELLS)/sg13g2_udp.v \
              $(addprefix $(KIT_SRAMS)/verilog/, RM_IHPSG13_2P_256x16_c2_bm_bist.v \
              RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              RM_IHPSG13_1P_core_behavioral_bm_bist.v)
SCAN_LEFS  := $(KIT_LEFS)/sg13g2_tech.lef $(KIT_LEFS)/sg13g2_stdcell.lef \
              $(KIT_SRAMS)/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef \
              $(KIT_SRAMS)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
SCAN_RUN    = SIM_MODELS="$(SIM_MODELS)" SCAN_LEFS="$(SCAN_LEFS)" scripts/scan_shift.sh

$(SIM_CELLS): $(KIT_CELLS)/sg13g2_stdcell.v
	mkdir -p $(@D)
	sed -E 's/^(\s*)buf \((Q|Q_N),/\1buf #(0.1) (\2,/' $< > $@
	grep -q 'buf #(0.1) (Q,' $@

.PHONY: part-scan-shift top-scan-shift scan-shift-bad
part-scan-shift: $(SIM_CELLS) $(PART_SCAN_NETLIST)
	SCAN_LEVEL=part SIM_DIR=$(SIM_DIR)/part_scan PART_NETLIST=$(PART_SCAN_NETLIST) $(SCAN_RUN)

top-scan-shift: $(SIM_CELLS) $(PART_SCAN_NETLIST) $(TOP_SCAN_NETLIST)
	SCAN_LEVEL=top SIM_DIR=$(SIM_DIR)/top_scan PART_NETLIST=$(PART_SCAN_NETLIST) \
	  TOP_NETLIST=$(TOP_SCAN_NETLIST) $(SCAN_RUN)

# A placed database written out serves until the final netlist exists, for
# example make top-scan-shift TOP_SCAN_NETLIST=$(SIM_DIR)/netlists/rxbf_top_3_place.v
$(SIM_DIR)/netlists/rxbf_part_3_place.v: $(PART_DB)/3_place.odb
$(SIM_DIR)/netlists/rxbf_top_3_place.v: $(TOP_DB)/3_place.odb
$(SIM_DIR)/netlists/%_3_place.v:
	mkdir -p $(@D)
	cp $< $(@D)/$*_3_place.odb
	printf 'read_db %s\nwrite_verilog %s\n' $(@D)/$*_3_place.odb $@ > $(@D)/$*_3_place.tcl
	openroad -exit -no_init -no_splash -threads 4 $(@D)/$*_3_place.tcl > $(@D)/$*_3_place.log 2>&1
	test -s $@

# One flop of partition chain 2 loads its functional input while shifting.
scan-shift-bad: $(SIM_CELLS) $(PART_SCAN_NETLIST)
	SCAN_LEVEL=part SIM_DIR=$(SIM_DIR)/part_scan_bad PART_NETLIST=$(PART_SCAN_NETLIST) \
	  SCAN_EDIT=tests/cases/scan_enable_low.tcl $(SCAN_RUN) > $(SIM_DIR)/scan_shift_bad.txt; \
	  status=$$?; cat $(SIM_DIR)/scan_shift_bad.txt; test $$status -ne 0
	grep -q "^FAIL chain 2" $(SIM_DIR)/scan_shift_bad.txt
	! grep "^FAIL chain" $(SIM_DIR)/scan_shift_bad.txt | grep -v "^FAIL chain 2"

# ==============================================================================
# Four-state reset
# ==============================================================================
.PHONY: reset-xcheck reset-xcheck-rtl reset-xcheck-netlist reset-xcheck-bad
reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist

reset-xcheck-rtl:
	python3 scripts/reset_xcheck.py --name rtl --out $(SIM_DIR)/reset_rtl --design $(TOP_DESIGN)

reset-xcheck-netlist:
	python3 scripts/reset_xcheck.py --name netlist --out $(SIM_DIR)/reset_netlist --netlist $(RESET_NETLISTS)

# law_ready leaves through a register without reset, and nothing else is
# damaged.
reset-xcheck-bad:
	mkdir -p $(SIM_DIR)
	python3 scripts/reset_xcheck.py --name bad --out $(SIM_DIR)/reset_bad --design $(TOP_DESIGN) \
	  --extra tests/cases/reset_law_ready_unreset.sv --dut reset_law_ready_unreset \
	  > $(SIM_DIR)/reset_xcheck_bad.txt; status=$$?; cat $(SIM_DIR)/reset_xcheck_bad.txt; test $$status -ne 0
	grep -q "^FAIL both law_ready" $(SIM_DIR)/reset_xcheck_bad.txt
	! grep "^FAIL" $(SIM_DIR)/reset_xcheck_bad.txt | grep -v "law_ready"

# ==============================================================================
# Latency
# ==============================================================================
.PHONY: latency-count latency-count-bad
latency-count:
	python3 scripts/latency_count.py --name netlist --out $(SIM_DIR)/latency_netlist --netlist $(LATENCY_NETLISTS)

# Four more pixel registers and one more transmit register
latency-count-bad:
	mkdir -p $(SIM_DIR)
	python3 scripts/latency_count.py --name bad --out $(SIM_DIR)/latency_bad --design $(TOP_DESIGN) \
	  --extra tests/cases/latency_extra_stages.sv --dut latency_extra_stages \
	  > $(SIM_DIR)/latency_count_bad.txt; status=$$?; cat $(SIM_DIR)/latency_count_bad.txt; test $$status -ne 0
	grep -q "^FAIL rx_latency: 22 cycles" $(SIM_DIR)/latency_count_bad.txt
	grep -q "^FAIL tx_latency: 7 cycles" $(SIM_DIR)/latency_count_bad.txt

# ==============================================================================
# The bench at TAPS 2 and 3
# ==============================================================================
# The testbench and model with every partition at TAPS 2 and then 3, which
# the sign-off command's bench at the default TAPS of 4 does not reach.
TAPS_JOBS ?= 4
.PHONY: taps-bench taps-bench-bad
taps-bench:
	python3 scripts/taps_bench.py --out $(SIM_DIR)/taps --taps 2 3 --jobs $(TAPS_JOBS)

# One coefficient of TAPS 2 changed: tap 0 of phase 3 is 31/128, not 32/128.
taps-bench-bad:
	mkdir -p $(SIM_DIR)
	python3 scripts/taps_bench.py --out $(SIM_DIR)/taps_bad --taps 2 --jobs $(TAPS_JOBS) \
	  --mutate 'rtl/part_interp.sv:pick(tap,  32,  96,:pick(tap,  31,  96,' \
	  > $(SIM_DIR)/taps_bench_bad.txt; status=$$?; cat $(SIM_DIR)/taps_bench_bad.txt; test $$status -ne 0
	grep -q "^FAIL TAPS 2 +test=workload " $(SIM_DIR)/taps_bench_bad.txt
	! grep -q "^FAIL build" $(SIM_DIR)/taps_bench_bad.txt
