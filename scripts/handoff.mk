# ==============================================================================
# handoff.mk : Hand-off views, port budget table and antenna check
# ==============================================================================

# Included by the Makefile after scripts/sta_checks.mk, whose settings, flat
# Liberty lists and netlist rules it uses.
VIEWS         := $(abspath $(BUILD))/views
PART_ABSTRACT ?= $(PART)/views
HANDOFF_RUN   := timeout $(STA_LIMIT) $(OPENROAD) -exit -no_init -threads $(NUM_CORES)
HANDOFF_STA   := timeout $(STA_LIMIT) $(STA) -no_splash -threads $(NUM_CORES) -exit

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# GDS, LEF, Liberty at three corners, netlist, SPEF at three corners and SDC
# of both modes, and of mode func at the 140 MHz grade, for each level.
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift
VIEW_FILES    = $(foreach level,rxbf_part rxbf_top, \
                  $(addprefix $(VIEWS)/$(level)/$(level), .gds .lef .v \
                    $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
                    $(foreach mode,$(VIEW_MODES),_$(mode).sdc) _func_140.sdc))

HANDOFF_TOP_LIBS = $(filter-out %/rxbf_part_slow.lib,$(TOP_SLOW)) $(PART_ABSTRACT)/rxbf_part_slow.lib

# The SPEF of each corner, then the SDC of each mode, which reads the slow
# SPEF. $(1) is the level, $(2) its database and $(3) further settings.
define level_sessions
	@for corner in $(VIEW_CORNERS); do \
	  echo "views: $(1) $$corner"; \
	  VIEW_LEVEL=$(1) VIEW_CORNER=$$corner VIEW_DB=$(2) VIEW_DIR=$(VIEWS)/$(1) $(3) \
	    $(HANDOFF_RUN) -log $(VIEWS)/logs/$(1)_$$corner.log scripts/handoff_views.tcl > /dev/null || \
	    { echo "views: $(1) $$corner failed, see $(VIEWS)/logs/$(1)_$$corner.log"; exit 1; }; \
	done
	@for mode in $(VIEW_MODES); do \
	  echo "views: $(1) $$mode"; \
	  VIEW_LEVEL=$(1) VIEW_MODE=$$mode VIEW_DB=$(2) VIEW_DIR=$(VIEWS)/$(1) $(3) \
	    $(HANDOFF_RUN) -log $(VIEWS)/logs/$(1)_$$mode.log scripts/handoff_views.tcl > /dev/null || \
	    { echo "views: $(1) $$mode failed, see $(VIEWS)/logs/$(1)_$$mode.log"; exit 1; }; \
	done
	@echo "views: $(1) func at 7.14 ns"
	@VIEW_LEVEL=$(1) VIEW_MODE=func RXBF_PERIOD=7.14 VIEW_DB=$(2) VIEW_DIR=$(VIEWS)/$(1) $(3) \
	  $(HANDOFF_RUN) -log $(VIEWS)/logs/$(1)_func_140.log scripts/handoff_views.tcl > /dev/null || \
	  { echo "views: $(1) func at 7.14 ns failed, see $(VIEWS)/logs/$(1)_func_140.log"; exit 1; }
endef

.PHONY: views views-write
views: part-final part-views top-final
	@$(MAKE) --no-print-directory views-write

# The views alone, from databases that are already built. The netlists keep
# the antenna diodes, because the SPEF routes through their pins, and leave
# out fill and decap cells.
views-write:
	mkdir -p $(VIEWS)/rxbf_part $(VIEWS)/rxbf_top $(VIEWS)/logs
	cp $(PART_DB)/6_final.gds $(VIEWS)/rxbf_part/rxbf_part.gds
	cp $(TOP_DB)/6_final.gds $(VIEWS)/rxbf_top/rxbf_top.gds
	cp $(PART_ABSTRACT)/rxbf_part.lef $(addprefix $(PART_ABSTRACT)/rxbf_part_,$(addsuffix .lib,$(VIEW_CORNERS))) \
	  $(VIEWS)/rxbf_part/
	NETLIST_DB=$(PART_DB)/6_final.odb NETLIST_LIBS="$(PART_SLOW)" NETLIST_OUT=$(VIEWS)/rxbf_part/rxbf_part.v \
	  $(HANDOFF_RUN) -log $(VIEWS)/logs/rxbf_part_netlist.log scripts/flat_netlist.tcl > /dev/null
	NETLIST_DB=$(TOP_DB)/6_final.odb NETLIST_LIBS="$(HANDOFF_TOP_LIBS)" NETLIST_OUT=$(VIEWS)/rxbf_top/rxbf_top.v \
	  $(HANDOFF_RUN) -log $(VIEWS)/logs/rxbf_top_netlist.log scripts/flat_netlist.tcl > /dev/null

	$(call level_sessions,rxbf_part,$(PART_DB)/6_final.odb)
	$(call level_sessions,rxbf_top,$(TOP_DB)/6_final.odb,VIEW_PART_VIEWS=$(PART_ABSTRACT))

	@missing=0; for file in $(VIEW_FILES); do \
	  if [ ! -s $$file ]; then echo "views: $$file is missing or empty"; missing=1; fi; \
	done; \
	test $$missing -eq 0 && echo "views: $(words $(VIEW_FILES)) files in $(VIEWS)"

# ------------------------------------------------------------------------------
# Port budget table
# ------------------------------------------------------------------------------
# Flat timing of both final netlists as flat-timing reads them, one session
# for setup at the slow corner and one for hold at the fast corner, then the
# table, which is committed as doc/port_budgets.rst.
BUDGET_DIR   := $(STA_CHECKS)/budget
BUDGET_TABLE := doc/port_budgets.rst

.PHONY: budget-table
budget-table: $(STA_CHECKS)/top/rxbf_top.v $(STA_CHECKS)/part/rxbf_part.v
	@mkdir -p $(BUDGET_DIR); status=0; \
	for corner in slow fast; do \
	  rm -f $(BUDGET_DIR)/$$corner.data; \
	  if [ $$corner = slow ]; then libs="$(FLAT_SLOW)"; else libs="$(FLAT_FAST)"; fi; \
	  BUDGET_STEP=$$corner BUDGET_NETLISTS="$^" BUDGET_LIBS="$$libs" \
	  BUDGET_SDC="constraints/rxbf_top/func.sdc constraints/rxbf_top/scan.sdc" \
	  BUDGET_PART_SDC="constraints/rxbf_part/func.sdc constraints/rxbf_part/scan.sdc" \
	  BUDGET_SPEF=$(subst CORNER,$$corner,$(TOP_SPEF)) BUDGET_PART_SPEF=$(subst CORNER,$$corner,$(PART_SPEF)) \
	  BUDGET_DATA=$(BUDGET_DIR)/$$corner.data \
	    $(HANDOFF_STA) scripts/budget_table.tcl > $(BUDGET_DIR)/$$corner.txt 2>&1 || status=1; \
	  grep -a -E "^(FAIL|budget_table)" $(BUDGET_DIR)/$$corner.txt || \
	    echo "budget_table $$corner: no summary, see $(BUDGET_DIR)/$$corner.txt"; \
	done; test $$status -eq 0
	BUDGET_STEP=table BUDGET_DATA="$(BUDGET_DIR)/slow.data $(BUDGET_DIR)/fast.data" BUDGET_OUT=$(BUDGET_TABLE) \
	  $(HANDOFF_STA) scripts/budget_table.tcl

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The kit's deck made stricter, on the top's GDS. It takes over half an hour.
.PHONY: antenna-strict
antenna-strict: $(TOP_DB)/6_final.gds
	ANTENNA_THREADS=$(NUM_CORES) scripts/antenna_strict.sh $< rxbf_top $(STA_CHECKS)/antenna

# The same deck on the partition's own GDS, where the nets into its SRAMs lie
.PHONY: part-antenna-strict
part-antenna-strict: $(PART_DB)/6_final.gds
	ANTENNA_THREADS=$(NUM_CORES) scripts/antenna_strict.sh $< rxbf_part $(STA_CHECKS)/part_antenna

# ------------------------------------------------------------------------------
# Metal fill across the levels
# ------------------------------------------------------------------------------
# The top's fill against the partitions' own fill and metal, inside their
# outlines, which sign-off's DRC of the top leaves to the partition's black
# box. The damaged case adds one top fill shape over a partition's fill.
FILL_PYTHON := $(or $(PYTHON_EXE),python3)

.PHONY: fill-overlap fill-overlap-bad
fill-overlap: $(TOP_DB)/6_final.gds
	mkdir -p $(STA_CHECKS)
	set -o pipefail; $(FILL_PYTHON) scripts/fill_overlap.py $< | tee $(STA_CHECKS)/fill_overlap.txt

fill-overlap-bad: $(TOP_DB)/6_final.gds
	mkdir -p $(STA_CHECKS)
	$(FILL_PYTHON) scripts/fill_overlap.py $< --damage > $(STA_CHECKS)/fill_overlap_bad.txt; \
	  status=$$?; cat $(STA_CHECKS)/fill_overlap_bad.txt; test $$status -ne 0
	grep -q "^FAIL Metal3" $(STA_CHECKS)/fill_overlap_bad.txt
