# ============================================================================
# config.mk  ORFS design settings of the top level
# ============================================================================

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VVP_ROOT := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = vvp
export DESIGN_NICKNAME = vvp
export PLATFORM        = ihp-sg13g2

SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_1P   = RM_IHPSG13_1P_256x64_c2_bm_bist
PLL_VIEWS = $(VVP_ROOT)/views/pll
LANE_WORK = $(VVP_ROOT)/build/flow/vvp_lane
LANE_LEF  = $(LANE_WORK)/results/ihp-sg13g2/vvp_lane/base/vvp_lane.lef
LANE_LIBS = $(LANE_WORK)/abstract/vvp_lane

# ============================================================================
# Synthesis
# ============================================================================

# The lane comes in as its abstract, so its sources stay out
export VERILOG_FILES ?= $(sort $(wildcard $(VVP_ROOT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(VVP_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(VVP_ROOT)/constraints/vvp.sdc

# The SDC computes its period, so the platform's sed finds no number in it
export ABC_CLOCK_PERIOD_IN_PS = 8695
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synchronizers.tcl

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_1P).lef $(PLL_VIEWS)/vvp_pll.lef $(LANE_LEF)
export ADDITIONAL_LIBS      = $(SRAM_DIR)/lib/$(SRAM_1P)_typ_1p20V_25C.lib \
                              $(PLL_VIEWS)/vvp_pll_typ.lib $(LANE_LIBS)_typ.lib
export ADDITIONAL_TYP_LIBS  = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib \
                              $(PLL_VIEWS)/vvp_pll_slow.lib $(LANE_LIBS)_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib \
                              $(PLL_VIEWS)/vvp_pll_fast.lib $(LANE_LIBS)_fast.lib
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_1P).gds

export CORNERS = slow fast

# ============================================================================
# Floorplan
# ============================================================================

# 4080.00 x 2041.20 um, a 2:1 die of 8500 sites by 540 rows. The core keeps
# one site and one row of margin, so two lane rows of 861.84 um leave a
# spine of 2033.64 - 2 * 861.84 = 309.96 um (82 rows).
export DIE_AREA  = 0 0 4080.00 2041.20
export CORE_AREA = 1.92 3.78 4078.08 2037.42

export MAKE_TRACKS   = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export TAPCELL_TCL   = $(FLOW_DIR)/tapcell.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/vvp/floorplan.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/vvp/pins.tcl
export PDN_TCL             = $(FLOW_DIR)/vvp/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/vvp/analog_supply.tcl

# Signals up to TopMetal1, TopMetal2 carries power only
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PLACE_PINS_ARGS = -min_distance 0.96

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/vvp/global_place_stitch.tcl

# Logic regions hold the top in the spine (regions.tcl). The placement
# blockages are lifted while each global placement runs.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/vvp/global_place_pre.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/vvp/global_place_post.tcl
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/vvp/global_place_pre.tcl

# Chains 0 to 6 hold bf_clk, 7 to 13 core_clk, 14 fb_clk and 15 ring_clk,
# as the SDC constrains them. The lanes stitch their own chains.
export SCAN_CHAINS = bf_clk 0 1 2 3 4 5 6 core_clk 7 8 9 10 11 12 13 fb_clk 14 ring_clk 15
export SCAN_CHAIN_LIMIT = 600

# ============================================================================
# Clock tree and repair
# ============================================================================

# The kit's fanout limit of 8 holds on clock nets too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export VVP_SDC = $(VVP_ROOT)/constraints/vvp.sdc

export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT   = 100

# ============================================================================
# Finishing
# ============================================================================

export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Settings from the clock tree on live in route.mk, so that a change there
# reruns only the stages that read it
include $(FLOW_DIR)/vvp/route.mk
