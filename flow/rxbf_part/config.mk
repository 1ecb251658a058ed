# ==============================================================================
# config.mk : Partition flow settings
# ==============================================================================

RXBF_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM      := RM_IHPSG13_2P_256x16_c2_bm_bist

export DESIGN_NAME     = rxbf_part
export DESIGN_NICKNAME = rxbf_part
export PLATFORM        = ihp-sg13g2

# ------------------------------------------------------------------------------
# Design and views
# ------------------------------------------------------------------------------
RTL_DIR ?= $(RXBF_ROOT)/rtl
export VERILOG_FILES = $(addprefix $(RTL_DIR)/, \
  clock_gate.sv sram_2p_256x16.sv part_channel.sv part_interp.sv \
  part_sum.sv rxbf_part.sv)
export SYNTH_HDL_FRONTEND = slang

export RXBF_ROOT
export RXBF_MODE = flow
export SDC_FILE  = $(WORK_HOME)/flow.sdc

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS      = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

export CORNERS  = slow fast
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
# The outline gives 52% utilization (doc/implementation.rst, section 2). It
# grew in height from 980 um, which widens the middle band that carries the
# east-west buses and leaves every sample, transmit and sum crossing as long.
# At 6.25 ns the cells took 53.4% of the 266-row core (run C26), so the core
# is 271 rows of 3.78 um.
export DIE_AREA  = 0 0 1000 1031.94
export CORE_AREA = 4.8 3.78 995.2 1028.16

export MAKE_TRACKS       = $(RXBF_ROOT)/flow/scripts/make_tracks.tcl
# Wire capacitance fitted to sign-off's extraction, as at the top. With the
# platform's figures (Metal5 at 0.40 times the extraction) the repair at
# global route read the 443 um net from the last adder gate into the east
# sum register under the flow's 1.0 ns slew limit, and sign-off read it at
# 1.69 ns and the path at -0.313 ns (run C22).
export LAYER_PARASITICS_FILE = $(RXBF_ROOT)/flow/scripts/layer_rc.tcl
export FASTROUTE_TCL     = $(RXBF_ROOT)/flow/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export POST_FLOORPLAN_TCL  = $(RXBF_ROOT)/flow/scripts/part_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(RXBF_ROOT)/flow/scripts/part_macros.tcl
export MACRO_PLACE_HALO    = 20 20
export TAPCELL_TCL         = $(RXBF_ROOT)/flow/scripts/rows.tcl
export PDN_TCL             = $(RXBF_ROOT)/flow/scripts/part_pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS            = clk:0 clk:1 clk:2 clk:3
export POST_GLOBAL_PLACE_TCL  = $(RXBF_ROOT)/flow/scripts/post_global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(RXBF_ROOT)/flow/scripts/connect_supplies.tcl

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
export TNS_END_PERCENT    = 100
export SETUP_SLACK_MARGIN = 0.0
# Sign-off's extraction read hold into the SRAM data pins 0.016 to 0.025 ns
# worse than the flow's, which a margin of 0.10 ns did not cover.
export HOLD_SLACK_MARGIN  = 0.15
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(RXBF_ROOT)/flow/scripts/post_repair.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export PRE_CTS_TCL            = $(RXBF_ROOT)/flow/scripts/pre_cts.tcl
export POST_CTS_TCL           = $(RXBF_ROOT)/flow/scripts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The flow clears SDC_FILE before the tree stage, and post_cts.tcl reads the
# constraints again once the tree is built.
export RXBF_SDC = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# part_route.tcl puts delay cells at SRAM inputs short of hold (sram_hold.tcl),
# sets the routing layers (grt_layers.tcl) and puts an antenna diode at each
# SRAM input.
export PRE_GLOBAL_ROUTE_TCL         = $(RXBF_ROOT)/flow/scripts/part_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Decap cells break the kit's Metal1 spacing rule, so only fill cells are used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------
export USE_FILL = 1
