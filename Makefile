# ==============================================================================
# Makefile : Margay-RXBF build targets
# ==============================================================================

SHELL     := /bin/bash
# A recipe that pipes a check into tee or grep ends with the check's status.
.SHELLFLAGS := -o pipefail -c
NUM_CORES := 8
BUILD     ?= build
RTL_DIR   ?= rtl
FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad

# Yosys's abc can hang when TMPDIR is long and no terminal is set.
export TMPDIR := /tmp

STAGE := flow/scripts/run_stage.sh
ORFS  := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) RTL_DIR=$(abspath $(RTL_DIR))

.PHONY: all
all: part-repair top-repair

# ==============================================================================
# Partition rxbf_part
# ==============================================================================
PART        := $(abspath $(BUILD))/rxbf_part
PART_DB     := $(PART)/results/ihp-sg13g2/rxbf_part/base
PART_CONFIG := flow/rxbf_part/config.mk
PART_SDC    := constraints/rxbf_part/func.sdc constraints/rxbf_part/scan.sdc
PART_RTL    := $(addprefix $(RTL_DIR)/, clock_gate.sv \
               sram_2p_256x16.sv part_channel.sv part_interp.sv part_sum.sv rxbf_part.sv)
PART_ORFS   := $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(PART_CONFIG) WORK_HOME=$(PART)

PART_FLOORPLAN_TCL := $(addprefix flow/scripts/, make_tracks.tcl layer_rc.tcl fastroute.tcl pins.tcl fence.tcl \
                      part_floorplan.tcl scan_swap.tcl part_macros.tcl rows.tcl part_pdn.tcl)
PLACE_TCL          := $(addprefix flow/scripts/, post_global_place.tcl scan_stitch.tcl \
                      port_buffers.tcl spares.tcl connect_supplies.tcl)

.PHONY: part-synth part-floorplan part-place part-repair part-views
part-synth:
	@$(STAGE) $(PART)/synth.stamp $(PART_RTL) $(PART_SDC) $(PART_CONFIG) -- \
	  bash -c 'mkdir -p $(PART) && flow/scripts/flow_sdc.sh $(PART_SDC) > $(PART)/flow.sdc && \
	           $(PART_ORFS) do-yosys-canonicalize do-yosys do-1_synth'

part-floorplan: part-synth
	@$(STAGE) $(PART)/floorplan.stamp $(PART)/synth.stamp $(PART_FLOORPLAN_TCL) $(PART_CONFIG) -- \
	  $(PART_ORFS) do-floorplan

part-place: part-floorplan
	@$(STAGE) $(PART)/place.stamp $(PART)/floorplan.stamp $(PLACE_TCL) $(PART_CONFIG) -- \
	  $(PART_ORFS) do-place

part-repair: part-place
	@$(STAGE) $(PART)/repair.stamp $(PART)/place.stamp flow/scripts/post_repair.tcl $(PART_CONFIG) -- \
	  $(PART_ORFS) do-3_6_place_repair_timing

# Timing views and abstract of the routed partition, one corner a session,
# with the flow's extracted parasitics. CI, which stops at placement, writes
# them from the repaired placement instead (PART_VIEWS_FROM=placed), which
# serves the top's synthesis.
PART_VIEWS_FROM ?= final
ifeq ($(PART_VIEWS_FROM),placed)
VIEWS_STAGE := repair
VIEWS_DB    := $(PART_DB)/3_6_place_repair_timing.odb
VIEWS_SPEF  :=
VIEWS_GDS   := true
else
VIEWS_STAGE := final
VIEWS_DB    := $(PART_DB)/6_final.odb
VIEWS_SPEF  := $(PART_DB)/6_final.spef
VIEWS_GDS   := cp $(PART_DB)/6_final.gds $(PART)/views/rxbf_part.gds
endif

part-views: part-$(VIEWS_STAGE)
	@$(STAGE) $(PART)/views.stamp $(PART)/$(VIEWS_STAGE).stamp flow/scripts/write_views.tcl $(PART_SDC) -- \
	  bash -c 'mkdir -p $(PART)/views && for corner in slow fast typ; do \
	             VIEW_CORNER=$$corner VIEW_DB=$(VIEWS_DB) VIEW_SPEF=$(VIEWS_SPEF) \
	             VIEW_DIR=$(PART)/views RXBF_MODE=views $(OPENROAD) -exit -no_init -threads $(NUM_CORES) \
	             -log $(PART)/views/$$corner.log flow/scripts/write_views.tcl || exit 1; \
	           done && $(VIEWS_GDS)'

# Clock tree, routing and finishing of the repaired placement. The stock tree
# stage reads 3_place.odb, so the repaired database is copied over it first.
PART_CTS_TCL   := $(addprefix flow/scripts/, pre_cts.tcl post_cts.tcl post_repair.tcl hold_budget.tcl)
PART_ROUTE_TCL := $(addprefix flow/scripts/, part_route.tcl sram_hold.tcl sum_buffers.tcl grt_layers.tcl)

.PHONY: part-cts part-route part-final
part-cts: part-repair
	@$(STAGE) $(PART)/cts.stamp $(PART)/repair.stamp $(PART_CTS_TCL) $(PART_CONFIG) -- \
	  bash -c 'cp $(PART_DB)/3_6_place_repair_timing.odb $(PART_DB)/3_place.odb && \
	           $(PART_ORFS) do-cts'

part-route: part-cts
	@$(STAGE) $(PART)/route.stamp $(PART)/cts.stamp $(PART_ROUTE_TCL) $(PART_CONFIG) -- \
	  $(PART_ORFS) do-route

# The partition's metal fill leaves out TopMetal2, which the top fills over
# the partitions (fill_config.py). The platform sets FILL_CONFIG itself, so
# the copy is named on the command line.
PART_FILL := $(PART)/fill.json

part-final: part-route
	@$(STAGE) $(PART)/final.stamp $(PART)/route.stamp $(PART_CONFIG) flow/scripts/fill_config.py -- \
	  bash -c 'python3 flow/scripts/fill_config.py $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json $(PART_FILL) TopMetal2 && \
	           $(PART_ORFS) FILL_CONFIG=$(PART_FILL) do-final do-gds'

# ==============================================================================
# Top level rxbf_top
# ==============================================================================
TOP        := $(abspath $(BUILD))/rxbf_top
TOP_BASE   := $(TOP)/results/ihp-sg13g2/rxbf_top/base
TOP_DB     := $(TOP_BASE)
TOP_CONFIG := flow/rxbf_top/config.mk
TOP_SDC    := constraints/rxbf_top/func.sdc constraints/rxbf_top/scan.sdc
TOP_RTL    := $(addprefix $(RTL_DIR)/, clock_gate.sv sync_2ff.sv reset_sync.sv reset_stage.sv \
              sram_1p_256x64.sv law_seq.sv law_load.sv apb_bridge.sv reg_group.sv reg_file.sv \
              coherence.sv rxbf_top.sv)
TOP_ORFS   := $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(TOP) PART_VIEWS=$(PART)/views

TOP_FLOORPLAN_TCL := $(addprefix flow/scripts/, make_tracks.tcl layer_rc.tcl fastroute.tcl pins.tcl fence.tcl top_layout.tcl \
                     top_floorplan.tcl scan_swap.tcl top_macros.tcl rows.tcl top_pdn.tcl)

.PHONY: top-synth top-floorplan top-place top-repair
top-synth: part-views
	@$(STAGE) $(TOP)/synth.stamp $(TOP_RTL) $(TOP_SDC) $(TOP_CONFIG) $(PART)/views.stamp -- \
	  bash -c 'mkdir -p $(TOP) && flow/scripts/flow_sdc.sh $(TOP_SDC) > $(TOP)/flow.sdc && \
	           $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth'

top-floorplan: top-synth
	@$(STAGE) $(TOP)/floorplan.stamp $(TOP)/synth.stamp $(TOP_FLOORPLAN_TCL) $(TOP_CONFIG) -- \
	  $(TOP_ORFS) do-floorplan

top-place: top-floorplan
	@$(STAGE) $(TOP)/place.stamp $(TOP)/floorplan.stamp $(PLACE_TCL) flow/scripts/sum_outputs.tcl $(TOP_CONFIG) -- \
	  $(TOP_ORFS) do-place

top-repair: top-place
	@$(STAGE) $(TOP)/repair.stamp $(TOP)/place.stamp flow/scripts/post_repair.tcl $(TOP_CONFIG) -- \
	  $(TOP_ORFS) do-3_6_place_repair_timing

# hold_budget.tcl reads the partition's budgets from its constraints at the
# top (scripts/port_budgets.tcl), so they are inputs of each stage that
# sources it.
TOP_BUDGETS   := scripts/port_budgets.tcl $(PART_SDC)
TOP_CTS_TCL   := $(PART_CTS_TCL) $(addprefix flow/scripts/, top_pre_cts.tcl top_post_cts.tcl) $(TOP_BUDGETS)
TOP_ROUTE_TCL := $(addprefix flow/scripts/, top_route.tcl block_diodes.tcl hold_budget.tcl sram_hold.tcl grt_layers.tcl) \
                 $(TOP_BUDGETS)

.PHONY: top-cts top-route top-eco top-final
top-cts: top-repair
	@$(STAGE) $(TOP)/cts.stamp $(TOP)/repair.stamp $(TOP_CTS_TCL) $(TOP_CONFIG) -- \
	  bash -c 'cp $(TOP_DB)/3_6_place_repair_timing.odb $(TOP_DB)/3_place.odb && \
	           $(TOP_ORFS) do-cts'

# The routed database is kept as 5_route_routed.odb, which the ECO stage
# reads, so that the ECO can run again without routing again.
top-route: top-cts
	@$(STAGE) $(TOP)/route.stamp $(TOP)/cts.stamp $(TOP_ROUTE_TCL) $(TOP_CONFIG) -- \
	  bash -c '$(TOP_ORFS) do-route && cp $(TOP_DB)/5_route.odb $(TOP_DB)/5_route_routed.odb && \
	           cp $(TOP_DB)/5_route.sdc $(TOP_DB)/5_route_routed.sdc'

# Electrical, setup and hold repair on the routed database with extracted
# parasitics, then incremental routing, in two rounds (eco_rounds.sh),
# written as 5_route.odb for the finishing stage.
top-eco: top-route
	@$(STAGE) $(TOP)/eco.stamp $(TOP)/route.stamp flow/scripts/eco.tcl flow/scripts/eco_rounds.sh \
	  flow/scripts/spares.tcl flow/scripts/hold_budget.tcl $(TOP_BUDGETS) $(TOP_CONFIG) $(PART)/views.stamp -- \
	  env ECO_SLOW_LIBS="$(TOP_SLOW)" ECO_FAST_LIBS="$(TOP_FAST)" ECO_THREADS=$(NUM_CORES) \
	      RXBF_ROOT=$(CURDIR) RXBF_MODE=flow OPENROAD=$(OPENROAD) PART_VIEWS=$(PART)/views \
	  flow/scripts/eco_rounds.sh $(TOP_DB)/5_route_routed.odb $(TOP_DB)/5_route_routed.sdc \
	      $(TOP_DB)/5_route.odb $(TOP)/eco.log

top-final: top-eco
	@$(STAGE) $(TOP)/final.stamp $(TOP)/eco.stamp $(TOP_CONFIG) -- \
	  $(TOP_ORFS) do-final do-gds

# ==============================================================================
# Reports and checks
# ==============================================================================
KIT_LIB  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

PART_SLOW := $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(SRAM_LIB)/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
PART_FAST := $(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(SRAM_LIB)/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib
TOP_SLOW  := $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(SRAM_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib $(PART)/views/rxbf_part_slow.lib
TOP_FAST  := $(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(SRAM_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib $(PART)/views/rxbf_part_fast.lib

PART_PLACED := $(PART_DB)/3_6_place_repair_timing.odb
TOP_PLACED  := $(TOP_DB)/3_6_place_repair_timing.odb
RUN_OPENROAD := RXBF_MODE=flow RXBF_ROOT=$(CURDIR) $(OPENROAD) -exit -no_init -threads $(NUM_CORES)

# Cells, slack, worst paths and congestion of the placed and repaired level.
.PHONY: part-report top-report
part-report: part-repair
	REPORT_DB=$(PART_PLACED) REPORT_SDC="$(PART_SDC)" REPORT_SLOW="$(PART_SLOW)" REPORT_FAST="$(PART_FAST)" \
	REPORT_CONGESTION=$(PART)/congestion.rpt MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  $(RUN_OPENROAD) flow/scripts/report_placed.tcl > $(PART)/placed_report.txt
	grep -E "^(cells|logic|buffers|flops|clock|macros|cell area|setup|hold)" $(PART)/placed_report.txt
	grep -A9 "GRT-0096" $(PART)/placed_report.txt

top-report: top-repair
	REPORT_DB=$(TOP_PLACED) REPORT_SDC="$(TOP_SDC)" REPORT_SLOW="$(TOP_SLOW)" REPORT_FAST="$(TOP_FAST)" \
	REPORT_CONGESTION=$(TOP)/congestion.rpt MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	  $(RUN_OPENROAD) flow/scripts/report_placed.tcl > $(TOP)/placed_report.txt
	grep -E "^(cells|logic|buffers|flops|clock|macros|cell area|setup|hold)" $(TOP)/placed_report.txt
	grep -A10 "GRT-0096" $(TOP)/placed_report.txt

# Worst clock-pin slew of each routed level at the slow, typical and fast
# corners, one session a corner, with the flow's extraction. A pin over
# 150 ps at any corner fails the target.
define clock_slew
	@{ status=0; for corner in slow typ fast; do \
	  SLEW_CORNER=$$corner SLEW_MACROS="$(2)" SLEW_VIEWS=$(3) SLEW_DB=$(1)/6_final.odb \
	  SLEW_SDC=$(1)/6_final.sdc SLEW_SPEF=$(1)/6_final.spef \
	    $(RUN_OPENROAD) flow/scripts/clock_slew.tcl | grep "^clock_slew" || status=1; \
	done; exit $$status; } | tee $(4)
endef

.PHONY: part-clock-slew top-clock-slew
part-clock-slew: part-final
	$(call clock_slew,$(PART_DB),RM_IHPSG13_2P_256x16_c2_bm_bist,,$(PART)/clock_slew.txt)

top-clock-slew: top-final
	$(call clock_slew,$(TOP_DB),RM_IHPSG13_1P_256x64_c2_bm_bist,$(PART)/views,$(TOP)/clock_slew.txt)

# Routed pictures for runs/, from the flow's own final routing image
.PHONY: pictures
pictures: part-final top-final
	convert $(PART)/reports/ihp-sg13g2/rxbf_part/base/final_routing.webp.png \
	  -resize 700x700 -colors 128 runs/rxbf_part_routed.png
	convert $(TOP)/reports/ihp-sg13g2/rxbf_top/base/final_routing.webp.png \
	  -resize 1400x1400 -colors 128 runs/rxbf_top_routed.png

# CI: the partition through placement and timing repair, then its
# constraints, macros and supplies, and the floorplan and scan targets.
.PHONY: ci-flow part-check-placed check-floorplan check-floorplan-bad top-check-floorplan \
        top-check-floorplan-bad
ci-flow: part-check-placed check-floorplan check-floorplan-bad

part-check-placed: part-repair
	CHECK_DB=$(PART_PLACED) CHECK_SDC="$(PART_SDC)" CHECK_LIBS="$(PART_SLOW)" \
	  $(RUN_OPENROAD) flow/scripts/check_placed.tcl | tee $(PART)/check_placed.txt

check-floorplan: part-repair
	CHECK_DB=$(PART_PLACED) CHECK_CONFIG=$(PART_CONFIG) \
	  $(RUN_OPENROAD) scripts/check_floorplan.tcl | tee $(PART)/check_floorplan.txt

top-check-floorplan: top-repair
	CHECK_DB=$(TOP_PLACED) CHECK_CONFIG=$(TOP_CONFIG) \
	  $(RUN_OPENROAD) scripts/check_floorplan.tcl | tee $(TOP)/check_floorplan.txt

# The damaged floorplan of tests/cases must fail, at least on the items that
# it damages.
check-floorplan-bad: part-repair
	CHECK_DB=$(PART_PLACED) CHECK_CONFIG=$(PART_CONFIG) CHECK_EDIT=tests/cases/floorplan_bad.tcl \
	  $(RUN_OPENROAD) scripts/check_floorplan.tcl > $(PART)/check_floorplan_bad.txt; \
	  status=$$?; cat $(PART)/check_floorplan_bad.txt; test $$status -ne 0
	grep -q "^FAIL macro orientation" $(PART)/check_floorplan_bad.txt
	grep -q "^FAIL pin side" $(PART)/check_floorplan_bad.txt
	grep -q "^FAIL scan chains" $(PART)/check_floorplan_bad.txt
	grep -q "^FAIL outline" $(PART)/check_floorplan_bad.txt
	grep -q "^FAIL spares: .*spare_0_flop/CLK on spare_0_lo0, not the clock root or its tree" $(PART)/check_floorplan_bad.txt

# The top's chains damaged (tests/cases/floorplan_top_bad.tcl): one cut where
# it leaves a partition, two crossed at a partition's scan_in pins. Outside
# CI, which builds no top.
top-check-floorplan-bad: top-repair
	CHECK_DB=$(TOP_PLACED) CHECK_CONFIG=$(TOP_CONFIG) CHECK_EDIT=tests/cases/floorplan_top_bad.tcl \
	  $(RUN_OPENROAD) scripts/check_floorplan.tcl > $(TOP)/check_floorplan_bad.txt; \
	  status=$$?; cat $(TOP)/check_floorplan_bad.txt; test $$status -ne 0
	grep -q "^FAIL scan chains: 14 stitched of 17, broken: 12 13 6$$" $(TOP)/check_floorplan_bad.txt

# ==============================================================================
# Own checks: simulations, flat timing and measurements
# ==============================================================================
include scripts/sim_checks.mk
include scripts/sta_checks.mk
include scripts/handoff.mk

# CI runs the simulations on what it builds: the placed partition and the
# synthesized netlists.
PLACED_SCAN_NETLIST := $(abspath $(BUILD))/simchecks/netlists/rxbf_part_3_place.v

.PHONY: ci-sim
ci-sim:
	$(MAKE) --no-print-directory reset-xcheck-rtl reset-xcheck-bad latency-count-bad
	$(MAKE) --no-print-directory reset-xcheck-netlist latency-count
	$(MAKE) --no-print-directory part-scan-shift scan-shift-bad PART_SCAN_NETLIST=$(PLACED_SCAN_NETLIST)

# ==============================================================================
# Sign-off
# ==============================================================================
# Both levels to GDS, the sign-off command at each level, then the own
# checks on the final netlists and databases. It takes hours and runs
# outside CI.
.PHONY: signoff
signoff: part-views top-final
	scripts/signoff.sh

# The same, with the sign-off command's release bars at both levels: the
# release run, from a clean clone with an empty build folder.
.PHONY: release
release: part-views top-final
	SIGNOFF_RELEASE=1 scripts/signoff.sh

# ==============================================================================
# Continuous integration
# ==============================================================================
# The README names this as the test command; .ci/run calls it.
.PHONY: ci
ci:
	scripts/ci.sh
