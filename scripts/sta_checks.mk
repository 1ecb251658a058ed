# ==============================================================================
# sta_checks.mk : Flat timing, bus plan and floorplan measurements
# ==============================================================================

# Included by the Makefile, which defines BUILD, PART_DB, TOP_DB and the
# Liberty lists PART_SLOW, PART_FAST, TOP_SLOW and TOP_FAST.
STA        ?= sta
STA_CHECKS := $(abspath $(BUILD))/stachecks
STA_LIMIT  := 3600
STA_RUN    := timeout $(STA_LIMIT) $(STA) -no_splash -threads 4 -exit
STA_OR_RUN := timeout $(STA_LIMIT) $(OPENROAD) -exit -no_init -threads 4

PART_FINAL := $(PART_DB)/6_final.odb
PART_SPEF  ?= $(PART_DB)/6_final.spef
TOP_FINAL  := $(TOP_DB)/6_final.odb
TOP_SPEF   ?= $(TOP_DB)/6_final.spef

# The newest top database, which has no clock tree before 4_cts.odb
TOP_MEASURE_DB := $(firstword $(wildcard $(TOP_DB)/6_final.odb $(TOP_DB)/4_cts.odb) \
                  $(TOP_DB)/3_6_place_repair_timing.odb)

# Flat timing reads the partition's netlist, never its Liberty view.
FLAT_SLOW := $(PART_SLOW) $(filter-out $(PART_SLOW) %/rxbf_part_slow.lib,$(TOP_SLOW))
FLAT_FAST := $(PART_FAST) $(filter-out $(PART_FAST) %/rxbf_part_fast.lib,$(TOP_FAST))

# ------------------------------------------------------------------------------
# Timing netlists
# ------------------------------------------------------------------------------
# Netlists with the antenna diodes, which the extracted SPEF routes through.
$(STA_CHECKS)/part/rxbf_part.v: $(PART_FINAL) scripts/flat_netlist.tcl
	NETLIST_DB=$(PART_FINAL) NETLIST_LIBS="$(PART_SLOW)" NETLIST_OUT=$@ \
	  $(STA_OR_RUN) scripts/flat_netlist.tcl

$(STA_CHECKS)/top/rxbf_top.v: $(TOP_FINAL) scripts/flat_netlist.tcl
	NETLIST_DB=$(TOP_FINAL) NETLIST_LIBS="$(TOP_SLOW)" NETLIST_OUT=$@ \
	  $(STA_OR_RUN) scripts/flat_netlist.tcl

$(STA_CHECKS)/placed/rxbf_top.v: $(TOP_DB)/3_6_place_repair_timing.odb scripts/flat_netlist.tcl
	NETLIST_DB=$< NETLIST_LIBS="$(TOP_SLOW)" NETLIST_OUT=$@ \
	  NETLIST_SPEF=$(STA_CHECKS)/placed/rxbf_top.spef $(STA_OR_RUN) scripts/flat_netlist.tcl

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------
# One session for each mode and corner. Every session runs, and the target
# fails if one of them fails. $(1) is the output folder, $(2) the design,
# $(3) the netlists, $(4) the level's SPEF, $(5) the partition's SPEF and
# $(6) the parasitics switch, $(7) the modes (func and shift if empty) and
# $(8) the period of clk in func (the SDC's own if empty). The flow extracts
# one SPEF for both corners, and the word CORNER in a SPEF path stands for
# slow or fast, so that the extraction of each corner can be read instead.
define flat_sessions
	@mkdir -p $(1); status=0; \
	for mode in $(or $(7),func shift); do for corner in slow fast; do \
	  rm -f $(1)/$${mode}_$$corner.bus; \
	  if [ $$corner = slow ]; then libs="$(if $(filter rxbf_part,$(2)),$(PART_SLOW),$(FLAT_SLOW))"; \
	  else libs="$(if $(filter rxbf_part,$(2)),$(PART_FAST),$(FLAT_FAST))"; fi; \
	  FLAT_DESIGN=$(2) FLAT_NETLISTS="$(3)" FLAT_LIBS="$$libs" FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	  FLAT_SDC="constraints/$(2)/$$mode.sdc constraints/$(2)/scan.sdc" \
	  FLAT_SPEF=$(subst CORNER,$$corner,$(4)) FLAT_PART_SPEF=$(subst CORNER,$$corner,$(5)) \
	  FLAT_PARASITICS=$(6) FLAT_OUT=$(1) \
	  FLAT_BUS_SLACK=$(if $(filter rxbf_top,$(2)),$(1)/$${mode}_$$corner.bus) \
	  FLAT_MAP=$(1)/$${mode}_$$corner.map RXBF_PERIOD=$(8) \
	    $(STA_RUN) scripts/flat_timing.tcl > $(1)/$${mode}_$$corner.txt 2>&1 || status=1; \
	  grep -h "^flat_timing $$mode $$corner" $(1)/$${mode}_$$corner.txt || \
	    echo "flat_timing $$mode $$corner: no summary, see $(1)/$${mode}_$$corner.txt"; \
	done; done; exit $$status
endef

.PHONY: flat-timing flat-timing-140 flat-timing-part flat-timing-placed flat-timing-bad
flat-timing: $(STA_CHECKS)/top/rxbf_top.v $(STA_CHECKS)/part/rxbf_part.v
	$(call flat_sessions,$(STA_CHECKS)/flat,rxbf_top,$^,$(TOP_SPEF),$(PART_SPEF),extracted)

# The same layout timed as the 140 MHz grade (7.14 ns) in func
flat-timing-140: $(STA_CHECKS)/top/rxbf_top.v $(STA_CHECKS)/part/rxbf_part.v
	$(call flat_sessions,$(STA_CHECKS)/flat-140,rxbf_top,$^,$(TOP_SPEF),$(PART_SPEF),extracted,func,7.14)

# The partition alone, as its own top with its own constraints
flat-timing-part: $(STA_CHECKS)/part/rxbf_part.v
	$(call flat_sessions,$(STA_CHECKS)/flat-part,rxbf_part,$^,$(PART_SPEF),,extracted)

# The placed top with estimated parasitics and the routed partition
flat-timing-placed: $(STA_CHECKS)/placed/rxbf_top.v $(STA_CHECKS)/part/rxbf_part.v
	$(call flat_sessions,$(STA_CHECKS)/flat-placed,rxbf_top,$^,$(STA_CHECKS)/placed/rxbf_top.spef,$(PART_SPEF),estimate)

# The damaged inputs of tests/cases must fail on the items that they damage:
# a partition SPEF without every thousandth net, constraints that unclock some
# registers and take most of the period, and a missing SPEF.
PART_FLAT_BAD = FLAT_DESIGN=rxbf_part FLAT_NETLISTS=$(STA_CHECKS)/part/rxbf_part.v \
  FLAT_LIBS="$(PART_SLOW)" FLAT_CORNER=slow FLAT_MODE=func FLAT_OUT=$(STA_CHECKS)/bad \
  FLAT_SDC="constraints/rxbf_part/func.sdc constraints/rxbf_part/scan.sdc tests/cases/flat_bad.sdc"

flat-timing-bad: $(STA_CHECKS)/part/rxbf_part.v
	@mkdir -p $(STA_CHECKS)/bad
	awk -f tests/cases/flat_cut_spef.awk $(PART_SPEF) > $(STA_CHECKS)/bad/rxbf_part_cut.spef
	$(PART_FLAT_BAD) FLAT_SPEF=$(STA_CHECKS)/bad/rxbf_part_cut.spef \
	  $(STA_RUN) scripts/flat_timing.tcl > $(STA_CHECKS)/bad/flat.txt 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|flat_timing)" $(STA_CHECKS)/bad/flat.txt; test $$status -ne 0
	grep -q "^FAIL annotation:" $(STA_CHECKS)/bad/flat.txt
	grep -q "^FAIL constrained endpoints:" $(STA_CHECKS)/bad/flat.txt
	grep -q "^FAIL setup slack:" $(STA_CHECKS)/bad/flat.txt
	grep -q "^flat_timing func slow setup: .*: FAIL$$" $(STA_CHECKS)/bad/flat.txt
	$(PART_FLAT_BAD) FLAT_SPEF=$(STA_CHECKS)/bad/missing.spef \
	  $(STA_RUN) scripts/flat_timing.tcl > $(STA_CHECKS)/bad/flat_missing.txt 2>&1; \
	  status=$$?; cat $(STA_CHECKS)/bad/flat_missing.txt; test $$status -ne 0
	grep -q "^FAIL inputs: .*missing.spef is missing" $(STA_CHECKS)/bad/flat_missing.txt

# ------------------------------------------------------------------------------
# Bus plan
# ------------------------------------------------------------------------------
BUS_FILES := $(foreach mode,func shift,$(foreach corner,slow fast,$(STA_CHECKS)/flat/$(mode)_$(corner).bus))

.PHONY: bus-plan bus-plan-part bus-plan-bad
bus-plan-part: $(PART_FINAL)
	@mkdir -p $(STA_CHECKS)/bus
	BUS_DB=$(PART_FINAL) BUS_PART_DATA=$(STA_CHECKS)/bus/rxbf_part.data \
	  $(STA_OR_RUN) scripts/bus_plan.tcl > $(STA_CHECKS)/bus/part.txt 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|bus)" $(STA_CHECKS)/bus/part.txt; test $$status -eq 0

# The flat sessions write the slack and stations of every bus whatever their
# verdict, which flat-timing gives.
bus-plan: bus-plan-part $(TOP_FINAL)
	-@$(MAKE) --no-print-directory flat-timing
	BUS_DB=$(TOP_FINAL) BUS_PART_DATA=$(STA_CHECKS)/bus/rxbf_part.data BUS_SLACK="$(BUS_FILES)" \
	  BUS_OUT=$(STA_CHECKS)/bus_plan.rst $(STA_OR_RUN) scripts/bus_plan.tcl > $(STA_CHECKS)/bus/top.txt 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|bus)" $(STA_CHECKS)/bus/top.txt; test $$status -eq 0

bus-plan-bad: $(PART_FINAL)
	@mkdir -p $(STA_CHECKS)/bad
	BUS_DB=$(PART_FINAL) BUS_PART_DATA=$(STA_CHECKS)/bad/rxbf_part.data BUS_EDIT=tests/cases/bus_bad.tcl \
	  $(STA_OR_RUN) scripts/bus_plan.tcl > $(STA_CHECKS)/bad/bus.txt 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|bus)" $(STA_CHECKS)/bad/bus.txt; test $$status -ne 0
	grep -q "^FAIL bus transmit in the partition routes: .* 1 without a routed wire" $(STA_CHECKS)/bad/bus.txt

# ------------------------------------------------------------------------------
# Measurements
# ------------------------------------------------------------------------------
PART_MEASURE = MEASURE_DB=$(PART_FINAL) MEASURE_SPEF=$(PART_SPEF) \
  MEASURE_SDC="constraints/rxbf_part/func.sdc constraints/rxbf_part/scan.sdc" \
  MEASURE_SLOW="$(PART_SLOW)" MEASURE_FAST="$(PART_FAST)"
TOP_MEASURE = MEASURE_DB=$(TOP_MEASURE_DB) MEASURE_SPEF=$(if $(filter %/6_final.odb,$(TOP_MEASURE_DB)),$(TOP_SPEF)) \
  MEASURE_SDC="constraints/rxbf_top/func.sdc constraints/rxbf_top/scan.sdc" \
  MEASURE_SLOW="$(TOP_SLOW)" MEASURE_FAST="$(TOP_FAST)"

.PHONY: part-measure top-measure part-measure-bad top-measure-bad
part-measure:
	@mkdir -p $(STA_CHECKS)
	$(PART_MEASURE) $(STA_OR_RUN) scripts/measure.tcl > $(STA_CHECKS)/part_measure.txt 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|measure)" $(STA_CHECKS)/part_measure.txt; test $$status -eq 0

top-measure:
	@mkdir -p $(STA_CHECKS)
	$(TOP_MEASURE) $(STA_OR_RUN) scripts/measure.tcl > $(STA_CHECKS)/top_measure.txt 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|measure)" $(STA_CHECKS)/top_measure.txt; test $$status -eq 0

part-measure-bad:
	@mkdir -p $(STA_CHECKS)/bad
	$(PART_MEASURE) MEASURE_EDIT=tests/cases/measure_bad.tcl \
	  $(STA_OR_RUN) scripts/measure.tcl > $(STA_CHECKS)/bad/part_measure.txt 2>&1; \
	  status=$$?; grep -E "^(FAIL|measure)" $(STA_CHECKS)/bad/part_measure.txt; test $$status -ne 0
	grep -q "^FAIL utilization, cells and macros over core:" $(STA_CHECKS)/bad/part_measure.txt
	grep -q "^FAIL clock arrival clk registers slow: no clock tree" $(STA_CHECKS)/bad/part_measure.txt

top-measure-bad:
	@mkdir -p $(STA_CHECKS)/bad
	$(TOP_MEASURE) MEASURE_EDIT=tests/cases/measure_bad.tcl \
	  $(STA_OR_RUN) scripts/measure.tcl > $(STA_CHECKS)/bad/top_measure.txt 2>&1; \
	  status=$$?; grep -E "^(FAIL|measure)" $(STA_CHECKS)/bad/top_measure.txt; test $$status -ne 0
	grep -q "^FAIL channel u_part0 to u_part1:" $(STA_CHECKS)/bad/top_measure.txt
