# ============================================================================
# sim.mk  Scan shift and reset simulations of the netlists
# ============================================================================

# Each target takes the newer of the level's routed netlist and placed
# database, because a rerun of placement leaves the old 6_final.v in place
# until finishing. Any of the paths can be given on the command line.

SIM_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_BUILD := $(SIM_ROOT)/build/sim
PYTHON3   ?= python3

LANE_RESULTS ?= $(SIM_ROOT)/build/flow/vvp_lane/results/ihp-sg13g2/vvp_lane/base
TOP_RESULTS  ?= $(SIM_ROOT)/build/flow/vvp/results/ihp-sg13g2/vvp/base

newest_netlist = $(or $(firstword $(shell ls -t $(1)/6_final.v $(1)/3_place.odb 2>/dev/null)),$(1)/3_place.odb)

LANE_SIM_NETLIST ?= $(call newest_netlist,$(LANE_RESULTS))
TOP_SIM_NETLIST  ?= $(call newest_netlist,$(TOP_RESULTS))
LANE_SCAN_CHAINS ?= $(LANE_RESULTS)/scan_chains.txt
TOP_SCAN_CHAINS  ?= $(TOP_RESULTS)/scan_chains.txt

SCAN_SIMULATORS ?= verilator icarus

# The top's reset run takes its netlist once there is one, and the RTL before
RESET_TOP_DESIGN  ?= $(if $(wildcard $(TOP_SIM_NETLIST)),$(TOP_SIM_NETLIST),rtl)
RESET_LANE_DESIGN ?= $(LANE_SIM_NETLIST)

.PHONY: sim scan-sim-lane scan-sim-top reset-sim-lane reset-sim-top

sim: scan-sim-lane scan-sim-top reset-sim-lane reset-sim-top

# ============================================================================
# Scan shift
# ============================================================================

scan-sim-lane:
	@$(PYTHON3) $(SIM_ROOT)/scripts/scan_sim.py --level lane --label $@ \
	    --netlist $(LANE_SIM_NETLIST) --chains $(LANE_SCAN_CHAINS) \
	    --simulator $(SCAN_SIMULATORS) --work $(SIM_BUILD)/scan_lane

scan-sim-top:
	@$(PYTHON3) $(SIM_ROOT)/scripts/scan_sim.py --level top --label $@ \
	    --netlist $(TOP_SIM_NETLIST) --chains $(TOP_SCAN_CHAINS) \
	    --lane-netlist $(LANE_SIM_NETLIST) --lane-chains $(LANE_SCAN_CHAINS) \
	    --simulator $(SCAN_SIMULATORS) --work $(SIM_BUILD)/scan_top

# ============================================================================
# Reset
# ============================================================================

reset-sim-lane:
	@$(PYTHON3) $(SIM_ROOT)/scripts/reset_sim.py --level lane --label $@ \
	    --lane $(RESET_LANE_DESIGN) --work $(SIM_BUILD)/reset_lane

reset-sim-top:
	@$(PYTHON3) $(SIM_ROOT)/scripts/reset_sim.py --level top --label $@ \
	    --top $(RESET_TOP_DESIGN) --lane $(RESET_LANE_DESIGN) --work $(SIM_BUILD)/reset_top
