# ==============================================================================
# config.mk : Top-level flow settings
# ==============================================================================

RXBF_ROOT  := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SRAM_DIR   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM       := RM_IHPSG13_1P_256x64_c2_bm_bist
PART_VIEWS ?= $(RXBF_ROOT)/build/rxbf_part/views

export DESIGN_NAME     = rxbf_top
export DESIGN_NICKNAME = rxbf_top
export PLATFORM        = ihp-sg13g2

# ------------------------------------------------------------------------------
# Design and views
# ------------------------------------------------------------------------------
# The partition is a hardened block here, read as its abstract and the timing
# views of its placed database.
RTL_DIR ?= $(RXBF_ROOT)/rtl
export VERILOG_FILES = $(addprefix $(RTL_DIR)/, \
  clock_gate.sv sync_2ff.sv reset_sync.sv reset_stage.sv sram_1p_256x64.sv \
  law_seq.sv law_load.sv apb_bridge.sv reg_group.sv reg_file.sv coherence.sv rxbf_top.sv)
export SYNTH_HDL_FRONTEND = slang

export RXBF_ROOT
export RXBF_MODE = flow
export SDC_FILE  = $(WORK_HOME)/flow.sdc

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM).lef $(PART_VIEWS)/rxbf_part.lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM).gds $(PART_VIEWS)/rxbf_part.gds
export ADDITIONAL_LIBS      = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(PART_VIEWS)/rxbf_part_typ.lib
export ADDITIONAL_TYP_LIBS  = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(PART_VIEWS)/rxbf_part_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(PART_VIEWS)/rxbf_part_fast.lib

export CORNERS   = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export OPENROAD_HIERARCHICAL   = 0
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 6250
export REMOVE_ABC_BUFFERS      = 1

# Repair's fanout trees of buf_1 took 1.5 to 2 ns on the worst paths of
# both levels at the slow corner (run M1, slews up to 0.6 ns a stage), so
# the weakest buffer is left out and the trees are built from buf_2 and up.
export DONT_USE_CELLS         += sg13g2_buf_1
export MIN_BUF_CELL_AND_PORTS  = sg13g2_buf_2 A X

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The partitions stand at the top of the core, above the strip and its
# channel, so the die grows with the partition's height (1031.94 um).
export DIE_AREA  = 0 0 4450 1452.9
export CORE_AREA = 14.88 15.12 4435.2 1440.18

export MAKE_TRACKS           = $(RXBF_ROOT)/flow/scripts/make_tracks.tcl
export LAYER_PARASITICS_FILE = $(RXBF_ROOT)/flow/scripts/layer_rc.tcl
export FASTROUTE_TCL         = $(RXBF_ROOT)/flow/scripts/fastroute.tcl
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = TopMetal1

export POST_FLOORPLAN_TCL  = $(RXBF_ROOT)/flow/scripts/top_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(RXBF_ROOT)/flow/scripts/top_macros.tcl
# rows.tcl gives the 40 um channels beside the partitions rows back from
# 5 um out, which the clock tree needs at the partitions' edges.
export MACRO_PLACE_HALO    = 20 20
export RXBF_CHANNEL_HALO   = 5
export TAPCELL_TCL         = $(RXBF_ROOT)/flow/scripts/rows.tcl
export PDN_TCL             = $(RXBF_ROOT)/flow/scripts/top_pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS            = clk:0 clk:1 clk:2 clk:3 clk:4 clk:5 clk:6 clk:7 \
                                clk:8 clk:9 clk:10 clk:11 clk:12 clk:13 clk:14 clk:15 pclk:16
export POST_GLOBAL_PLACE_TCL  = $(RXBF_ROOT)/flow/scripts/post_global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(RXBF_ROOT)/flow/scripts/connect_supplies.tcl

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
export TNS_END_PERCENT    = 100
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN  = 0.10
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(RXBF_ROOT)/flow/scripts/post_repair.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Buffers every 100 um gave a register tree 18 deep with 4 mm of average sink
# wire and up to 4.3 ns of insertion at the slow corner; at 300 um the
# insertion fell by 0.7 ns and the partition pins came out about one view's
# insertion delay ahead of the registers.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 300
export PRE_CTS_TCL            = $(RXBF_ROOT)/flow/scripts/top_pre_cts.tcl
export POST_CTS_TCL           = $(RXBF_ROOT)/flow/scripts/top_post_cts.tcl

# top_post_cts.tcl reads the partition's insertion delay from its slow view,
# and hold_budget.tcl from both views.
export PART_VIEWS
export SKIP_CTS_REPAIR_TIMING = 1

# The flow clears SDC_FILE before the tree stage, and post_cts.tcl reads the
# constraints again once the tree is built.
export RXBF_SDC = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# top_route.tcl puts an antenna diode beside each gate that a partition
# drives, sets the routing layers and holds the partition outputs to their
# hold budget (hold_budget.tcl) for the repair after global routing.
export PRE_GLOBAL_ROUTE_TCL         = $(RXBF_ROOT)/flow/scripts/top_route.tcl

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Decap cells break the kit's Metal1 spacing rule, so only fill cells are used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------
export USE_FILL = 1
