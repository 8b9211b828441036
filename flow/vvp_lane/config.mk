# ============================================================================
# config.mk  ORFS design settings of the lane partition
# ============================================================================

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VVP_ROOT := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = vvp_lane
export DESIGN_NICKNAME = vvp_lane
export PLATFORM        = ihp-sg13g2

SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_2P   = RM_IHPSG13_2P_512x32_c2_bm_bist

# ============================================================================
# Synthesis
# ============================================================================

export VERILOG_FILES ?= $(sort $(wildcard $(VVP_ROOT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(VVP_ROOT)/rtl/lane/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(VVP_ROOT)/constraints/vvp_lane.sdc

# The SDC computes its period, so the platform's sed finds no number in it
export ABC_CLOCK_PERIOD_IN_PS = 8695
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synchronizers.tcl

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_2P).lef
export ADDITIONAL_LIBS      = $(SRAM_DIR)/lib/$(SRAM_2P)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_2P)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_2P).gds

export CORNERS = slow fast

# ============================================================================
# Floorplan
# ============================================================================

# 1900.80 x 861.84 um = 1,638,185 um2, inside the specification's outline of
# 1,640,000 um2: 3960 sites across and 226 rows of 3.78 um plus one row of
# margin above and below. Both sizes are whole track pitches (0.48 and 0.42),
# so the mirrored copies at the top stay on the tracks. The core, 1896.96 x
# 854.28 = 1.621 mm2, holds the four SRAMs and the cells of run P10 (0.842
# mm2 in all) at 52%.
export DIE_AREA  = 0 0 1900.80 861.84
export CORE_AREA = 1.92 3.78 1898.88 858.06

export MAKE_TRACKS   = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export TAPCELL_TCL   = $(FLOW_DIR)/tapcell.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/vvp_lane/floorplan.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/vvp_lane/pins.tcl
export PDN_TCL             = $(FLOW_DIR)/vvp_lane/pdn.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PLACE_PINS_ARGS = -min_distance 1.92

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Chains 0 to 6 hold core_clk, chain 7 ring_clk, as the SDC constrains them
export SCAN_CHAINS = core_clk 0 1 2 3 4 5 6 ring_clk 7
export SCAN_CHAIN_LIMIT = 600

# ============================================================================
# Clock tree and repair
# ============================================================================

# The kit's fanout limit of 8 holds on clock nets too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export VVP_SDC = $(VVP_ROOT)/constraints/vvp_lane.sdc

export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT   = 100

# ============================================================================
# Finishing
# ============================================================================

export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Settings from the clock tree on live in route.mk, so that a change there
# reruns only the stages that read it
include $(FLOW_DIR)/vvp_lane/route.mk
