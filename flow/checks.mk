# ============================================================================
# checks.mk  Flat timing, clock tree, floorplan and IR checks of both levels
# ============================================================================

# These targets read the flow's results as they stand and never start a
# flow stage. A missing result fails the check. Each input can be given on
# the command line (make pll-halo HALO_ODB=...).

CHECKS_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_RUN   := $(CHECKS_ROOT)/scripts/run_check.sh
CHECKS_DIR   := $(CHECKS_ROOT)/build/checks
CHECKS_LANE  := $(CHECKS_ROOT)/build/flow/vvp_lane/results/ihp-sg13g2/vvp_lane/base
# The top's flow variant that make signoff chose (base or eco)
CHECKS_TOP   := $(CHECKS_ROOT)/build/flow/vvp/results/ihp-sg13g2/vvp/$(TOP_VARIANT)

TOP_NETLIST   ?= $(CHECKS_TOP)/6_final.v
TOP_SPEF      ?= $(CHECKS_TOP)/6_final.spef
LANE_NETLIST  ?= $(CHECKS_LANE)/6_final.v
LANE_SPEF     ?= $(CHECKS_LANE)/6_final.spef
LANE_SPEFS    ?= $(LANE_SPEF) $(LANE_SPEF) $(LANE_SPEF) $(LANE_SPEF)
FLAT_INPUTS    = $(TOP_NETLIST) $(TOP_SPEF) $(LANE_NETLIST) $(LANE_SPEFS)

UTILIZATION_ODB ?= $(CHECKS_LANE)/6_final.odb
# The placed top, which the ECO stage does not change
CHANNEL_ODB     ?= $(CHECKS_ROOT)/build/flow/vvp/results/ihp-sg13g2/vvp/base/3_place.odb
HALO_ODB        ?= $(CHECKS_TOP)/6_final.odb
IR_LANE_ODB     ?= $(CHECKS_LANE)/6_final.odb
IR_LANE_SPEF    ?= $(LANE_SPEF)
IR_TOP_ODB      ?= $(CHECKS_TOP)/6_final.odb
IR_TOP_SPEF     ?= $(TOP_SPEF)
ANTENNA_LANE_GDS ?= $(CHECKS_LANE)/6_final.gds
ANTENNA_TOP_GDS  ?= $(CHECKS_TOP)/6_final.gds

.PHONY: checks flat-timing-slow flat-timing-fast flat-timing-shift-slow flat-timing-shift-fast clock-tree-check \
        floorplan-figures pll-halo ir-split analog-supply antenna-lane antenna-lane-loaded antenna-top antenna-probe

checks: flat-timing-slow flat-timing-fast flat-timing-shift-slow flat-timing-shift-fast clock-tree-check \
        floorplan-figures pll-halo ir-split antenna-lane antenna-lane-loaded antenna-top

# ============================================================================
# Timing across the levels
# ============================================================================

# func, and shift, which also times scan_en
flat-timing-slow:
	@$(CHECKS_RUN) sta $@ $(CHECKS_ROOT)/scripts/flat_timing.tcl func slow $(FLAT_INPUTS)

flat-timing-fast:
	@$(CHECKS_RUN) sta $@ $(CHECKS_ROOT)/scripts/flat_timing.tcl func fast $(FLAT_INPUTS)

flat-timing-shift-slow:
	@$(CHECKS_RUN) sta $@ $(CHECKS_ROOT)/scripts/flat_timing.tcl shift slow $(FLAT_INPUTS)

flat-timing-shift-fast:
	@$(CHECKS_RUN) sta $@ $(CHECKS_ROOT)/scripts/flat_timing.tcl shift fast $(FLAT_INPUTS)

clock-tree-check:
	@$(CHECKS_RUN) sta $@ $(CHECKS_ROOT)/scripts/clock_tree.tcl $(FLAT_INPUTS)

# ============================================================================
# Floorplan
# ============================================================================

floorplan-figures:
	@$(CHECKS_RUN) openroad $@ $(CHECKS_ROOT)/scripts/floorplan_figures.tcl $(UTILIZATION_ODB) $(CHANNEL_ODB)

pll-halo:
	@$(CHECKS_RUN) openroad $@ $(CHECKS_ROOT)/scripts/pll_halo.tcl $(HALO_ODB)

# ============================================================================
# Power grid
# ============================================================================

# The partition's run writes its drops and power for the top's run.
ir-split:
	@rm -f $(CHECKS_DIR)/ir_split_lane.txt
	@$(CHECKS_RUN) openroad $@-lane $(CHECKS_ROOT)/scripts/ir_split.tcl lane $(IR_LANE_ODB) $(IR_LANE_SPEF) $(CHECKS_DIR)/ir_split_lane.txt
	@$(CHECKS_RUN) openroad $@-top $(CHECKS_ROOT)/scripts/ir_split.tcl top $(IR_TOP_ODB) $(IR_TOP_SPEF) $(CHECKS_DIR)/ir_split_lane.txt

# ============================================================================
# Antenna ratios on the GDS
# ============================================================================

# The kit's antenna deck, with a gate protected at a layer only by a diode
# or driver that joins it at that layer or below (scripts/gds_antenna.sh).
# The top's GDS holds the partitions and SRAMs, so it judges the nets that
# cross their edges.
antenna-lane:
	@mkdir -p $(CHECKS_DIR)
	@bash $(CHECKS_ROOT)/scripts/gds_antenna.sh $(ANTENNA_LANE_GDS) vvp_lane $@ 2>&1 | tee $(CHECKS_DIR)/$@.log; \
	    test $${PIPESTATUS[0]} -eq 0

# The partition's GDS with a wire of 1000 um2 on each signal input pin, as a
# top might route it (scripts/gds_antenna_load.py): every gate that an input
# reaches before a diode or driver joins it then breaks the limit, whatever
# route the top gives the net. The partition's run gives it 25 minutes in.
antenna-lane-loaded:
	@mkdir -p $(CHECKS_DIR)
	@$(CHECKS_RUN) openroad $@-pins $(CHECKS_ROOT)/scripts/lane_input_pins.tcl $(UTILIZATION_ODB) $(CHECKS_DIR)/$@.pins
	@$(if $(PYTHON_EXE),$(PYTHON_EXE),python3) $(CHECKS_ROOT)/scripts/gds_antenna_load.py $(ANTENNA_LANE_GDS) vvp_lane \
	    $(CHECKS_DIR)/$@.pins $(CHECKS_DIR)/$@.gds
	@bash $(CHECKS_ROOT)/scripts/gds_antenna.sh $(CHECKS_DIR)/$@.gds vvp_lane $@ 2>&1 | tee $(CHECKS_DIR)/$@.log; \
	    test $${PIPESTATUS[0]} -eq 0

antenna-top:
	@mkdir -p $(CHECKS_DIR)
	@bash $(CHECKS_ROOT)/scripts/gds_antenna.sh $(ANTENNA_TOP_GDS) vvp $@ 2>&1 | tee $(CHECKS_DIR)/$@.log; \
	    test $${PIPESTATUS[0]} -eq 0

# The check on a bad input (scripts/gds_antenna_probe.py): it must fail, on
# the gate without a diode (at x 0.23 um) and on the gate whose diode joins
# only on Metal2 (at x 40.23 um), and not on the gate whose diode joins on
# Metal1 (at x 20.23 um).
antenna-probe:
	@mkdir -p $(CHECKS_DIR)
	@$(if $(PYTHON_EXE),$(PYTHON_EXE),python3) $(CHECKS_ROOT)/scripts/gds_antenna_probe.py $(CHECKS_DIR)/antenna_probe.gds
	@if bash $(CHECKS_ROOT)/scripts/gds_antenna.sh $(CHECKS_DIR)/antenna_probe.gds antenna_probe antenna-probe-run \
	        > $(CHECKS_DIR)/$@.log 2>&1; then \
	    echo "$@: FAIL: the check passed the probe"; exit 1; fi
	@grep -q 'Ant.b_Metal1 gate at 0.23 ' $(CHECKS_DIR)/$@.log || { echo "$@: FAIL: gate A not flagged"; exit 1; }
	@grep -q 'Ant.b_Metal1 gate at 40.23 ' $(CHECKS_DIR)/$@.log || { echo "$@: FAIL: gate C not flagged"; exit 1; }
	@! grep -q 'gate at 20.23 ' $(CHECKS_DIR)/$@.log || { echo "$@: FAIL: gate B flagged"; exit 1; }
	@grep -q '14 items on 2 gates' $(CHECKS_DIR)/$@.log || { echo "$@: FAIL: not 14 items on 2 gates"; exit 1; }
	@echo "$@: pass (the check failed the probe on gates A and C only)"

# ============================================================================
# Analog supply in the top's LVS extraction
# ============================================================================

# Reads what sign-off's LVS extracted from the top, so it runs after the
# top's sign-off: VDDA and VSSA each join only their north pin and the PLL.
ANALOG_EXT ?= $(CHECKS_ROOT)/build/signoff/vvp/lvs/vvp.ext
ANALOG_DEF ?= $(CHECKS_ROOT)/build/signoff/vvp/layout/final.def

analog-supply:
	@mkdir -p $(CHECKS_DIR)
	@python3 $(CHECKS_ROOT)/scripts/analog_supply.py $(ANALOG_EXT) $(ANALOG_DEF) 2>&1 | tee $(CHECKS_DIR)/$@.log; \
	    test $${PIPESTATUS[0]} -eq 0
