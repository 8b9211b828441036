# ============================================================================
# flow.mk  Make rules for the lane and top ORFS runs
# ============================================================================

# Every stage has an input stamp that holds a hash of its inputs' contents.
# The stamp is rewritten only when the hash changes, so a stage reruns after
# a real edit and never after a touch or a fresh checkout.

VVP_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD := $(VVP_ROOT)/build/flow
FLOW_STAMP := $(FLOW_BUILD)/stamps
ORFS_CORES ?= 8

ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(ORFS_CORES) FLOW_VARIANT=base
LANE_ORFS = $(ORFS) DESIGN_CONFIG=$(VVP_ROOT)/flow/vvp_lane/config.mk WORK_HOME=$(FLOW_BUILD)/vvp_lane
TOP_ORFS  = $(ORFS) DESIGN_CONFIG=$(VVP_ROOT)/flow/vvp/config.mk WORK_HOME=$(FLOW_BUILD)/vvp \
            LANE_VARIANT=$(LANE_ABSTRACT_VARIANT)

LANE_RESULTS = $(FLOW_BUILD)/vvp_lane/results/ihp-sg13g2/vvp_lane/base
TOP_RESULTS  = $(FLOW_BUILD)/vvp/results/ihp-sg13g2/vvp/base

# The routed lane that everything after it reads: LANE_VARIANT (from the
# Makefile) is base, or eco where make signoff ran the lane's ECO stage
LANE_FINAL_RESULTS  = $(FLOW_BUILD)/vvp_lane/results/ihp-sg13g2/vvp_lane/$(LANE_VARIANT)
LANE_FINAL_DONE     = $(FLOW_STAMP)/lane-$(if $(filter-out base,$(LANE_VARIANT)),$(LANE_VARIANT),final).done

# Products that other rules take
LANE_PLACED_ODB   = $(LANE_RESULTS)/3_place.odb
TOP_PLACED_ODB    = $(TOP_RESULTS)/3_place.odb
TOP_SYNTH_NETLIST = $(TOP_RESULTS)/1_2_yosys.v
FLOORPLAN_CHECK_LANE = $(LANE_ORFS) run RUN_SCRIPT=$(VVP_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
FLOORPLAN_CHECK_TOP  = $(TOP_ORFS) run RUN_SCRIPT=$(VVP_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# $(1) stamp, $(2) input files
define update_stamp
	@mkdir -p $(dir $(1))
	@cat $(2) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)) changed"; fi
endef

.PHONY: FORCE
FORCE:

# Value of a variable, for scripts (make -s print-LANE_PLACED_ODB)
print-%:
	@echo $($*)

# ============================================================================
# Inputs
# ============================================================================

FLOW_SHARED = $(VVP_ROOT)/flow/make_tracks.tcl \
              $(VVP_ROOT)/flow/fastroute.tcl \
              $(VVP_ROOT)/flow/tapcell.tcl \
              $(VVP_ROOT)/flow/scan_replace.tcl

LANE_SYNTH_INPUTS = $(sort $(wildcard $(VVP_ROOT)/rtl/common/*.sv)) \
                    $(sort $(wildcard $(VVP_ROOT)/rtl/lane/*.sv)) \
                    $(VVP_ROOT)/constraints/vvp_lane.sdc \
                    $(VVP_ROOT)/flow/vvp_lane/config.mk \
                    $(VVP_ROOT)/flow/synchronizers.tcl
LANE_FLOORPLAN_INPUTS = $(FLOW_STAMP)/lane-synth.inputs $(FLOW_SHARED) \
                        $(VVP_ROOT)/flow/vvp_lane/floorplan.tcl \
                        $(VVP_ROOT)/flow/vvp_lane/pins.tcl \
                        $(VVP_ROOT)/flow/vvp_lane/pdn.tcl
LANE_PLACE_INPUTS = $(FLOW_STAMP)/lane-floorplan.inputs \
                    $(VVP_ROOT)/flow/scan_stitch.tcl \
                    $(VVP_ROOT)/flow/share_ties.tcl
LANE_ROUTE_INPUTS = $(FLOW_STAMP)/lane-place.inputs \
                    $(VVP_ROOT)/flow/post_cts.tcl \
                    $(VVP_ROOT)/flow/block_antennas.tcl \
                    $(VVP_ROOT)/flow/vvp_lane/route.mk \
                    $(VVP_ROOT)/flow/vvp_lane/post_cts.tcl \
                    $(VVP_ROOT)/flow/post_global_route.tcl \
                    $(VVP_ROOT)/flow/clock_wire.tcl \
                    $(VVP_ROOT)/flow/vvp_lane/clock_balance.tcl \
                    $(VVP_ROOT)/flow/vvp_lane/scan_leaf_order.tcl
# The top starts from the placed partition's views while the partition is
# routed (LANE_ABSTRACT_STAGE=place), and is signed off on the routed one's.
LANE_ABSTRACT_STAGE ?= final
LANE_ABSTRACT_INPUTS = $(FLOW_STAMP)/lane-$(if $(filter final,$(LANE_ABSTRACT_STAGE)),route,place).inputs \
                       $(VVP_ROOT)/flow/abstract.tcl
LANE_ABSTRACT_VARIANT = $(if $(filter final,$(LANE_ABSTRACT_STAGE)),$(LANE_VARIANT),base)

TOP_SYNTH_INPUTS = $(FLOW_STAMP)/lane-abstract.inputs \
                   $(sort $(wildcard $(VVP_ROOT)/rtl/*.sv)) \
                   $(sort $(wildcard $(VVP_ROOT)/rtl/common/*.sv)) \
                   $(wildcard $(VVP_ROOT)/views/pll/*) \
                   $(VVP_ROOT)/constraints/vvp.sdc \
                   $(VVP_ROOT)/flow/vvp/config.mk \
                   $(VVP_ROOT)/flow/synchronizers.tcl
TOP_FLOORPLAN_INPUTS = $(FLOW_STAMP)/top-synth.inputs $(FLOW_SHARED) \
                       $(VVP_ROOT)/flow/vvp/floorplan.tcl \
                       $(VVP_ROOT)/flow/vvp/regions.tcl \
                       $(VVP_ROOT)/flow/vvp/pins.tcl \
                       $(VVP_ROOT)/flow/vvp/pdn.tcl \
                       $(VVP_ROOT)/flow/vvp/analog_supply.tcl
TOP_PLACE_INPUTS = $(FLOW_STAMP)/top-floorplan.inputs \
                   $(VVP_ROOT)/flow/scan_stitch.tcl \
                   $(VVP_ROOT)/flow/share_ties.tcl \
                   $(VVP_ROOT)/flow/vvp/global_place_pre.tcl \
                   $(VVP_ROOT)/flow/vvp/global_place_post.tcl \
                   $(VVP_ROOT)/flow/vvp/global_place_stitch.tcl \
                   $(VVP_ROOT)/flow/vvp/pocket_pullback.tcl
TOP_ROUTE_INPUTS = $(FLOW_STAMP)/top-place.inputs \
                   $(VVP_ROOT)/flow/post_cts.tcl \
                   $(VVP_ROOT)/flow/vvp/pre_cts.tcl \
                   $(VVP_ROOT)/flow/clock_wire.tcl \
                   $(VVP_ROOT)/flow/vvp/post_cts.tcl \
                   $(VVP_ROOT)/flow/vvp/fastroute.tcl \
                   $(VVP_ROOT)/flow/vvp/pre_global_route.tcl \
                   $(VVP_ROOT)/flow/post_global_route.tcl \
                   $(VVP_ROOT)/flow/block_antennas.tcl \
                   $(VVP_ROOT)/flow/vvp/route.mk

$(FLOW_STAMP)/lane-synth.inputs: FORCE
	$(call update_stamp,$@,$(LANE_SYNTH_INPUTS))
$(FLOW_STAMP)/lane-floorplan.inputs: $(FLOW_STAMP)/lane-synth.inputs FORCE
	$(call update_stamp,$@,$(LANE_FLOORPLAN_INPUTS))
$(FLOW_STAMP)/lane-place.inputs: $(FLOW_STAMP)/lane-floorplan.inputs FORCE
	$(call update_stamp,$@,$(LANE_PLACE_INPUTS))
$(FLOW_STAMP)/lane-route.inputs: $(FLOW_STAMP)/lane-place.inputs FORCE
	$(call update_stamp,$@,$(LANE_ROUTE_INPUTS))
$(FLOW_STAMP)/lane-abstract.inputs: $(FLOW_STAMP)/lane-route.inputs FORCE
	@mkdir -p $(FLOW_STAMP)
	@echo "stage $(LANE_ABSTRACT_STAGE) variant $(LANE_ABSTRACT_VARIANT)" > $@.stage
	$(call update_stamp,$@,$(LANE_ABSTRACT_INPUTS) $@.stage)
$(FLOW_STAMP)/top-synth.inputs: $(FLOW_STAMP)/lane-abstract.inputs FORCE
	$(call update_stamp,$@,$(TOP_SYNTH_INPUTS))
$(FLOW_STAMP)/top-floorplan.inputs: $(FLOW_STAMP)/top-synth.inputs FORCE
	$(call update_stamp,$@,$(TOP_FLOORPLAN_INPUTS))
$(FLOW_STAMP)/top-place.inputs: $(FLOW_STAMP)/top-floorplan.inputs FORCE
	$(call update_stamp,$@,$(TOP_PLACE_INPUTS))
$(FLOW_STAMP)/top-route.inputs: $(FLOW_STAMP)/top-place.inputs FORCE
	$(call update_stamp,$@,$(TOP_ROUTE_INPUTS))

# ============================================================================
# Lane
# ============================================================================

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final lane-abstract lane-check lane-report
lane-synth: $(FLOW_STAMP)/lane-synth.done
lane-floorplan: $(FLOW_STAMP)/lane-floorplan.done
lane-place: $(FLOW_STAMP)/lane-place.done
lane-cts: $(FLOW_STAMP)/lane-cts.done
lane-grt: $(FLOW_STAMP)/lane-grt.done
lane-route: $(FLOW_STAMP)/lane-route.done
lane-final: $(FLOW_STAMP)/lane-final.done
lane-abstract: $(FLOW_STAMP)/lane-abstract.done

# Each stage is cleaned first, so ORFS's own date checks cannot skip it
$(FLOW_STAMP)/lane-synth.done: $(FLOW_STAMP)/lane-synth.inputs
	$(LANE_ORFS) clean_synth
	$(LANE_ORFS) synth
	touch $@

$(FLOW_STAMP)/lane-floorplan.done: $(FLOW_STAMP)/lane-floorplan.inputs $(FLOW_STAMP)/lane-synth.done
	$(LANE_ORFS) clean_floorplan
	$(LANE_ORFS) do-floorplan
	touch $@

$(FLOW_STAMP)/lane-place.done: $(FLOW_STAMP)/lane-place.inputs $(FLOW_STAMP)/lane-floorplan.done
	$(LANE_ORFS) clean_place
	$(LANE_ORFS) do-place
	touch $@

# Clock tree, global route (with the boundary diodes), detailed route and
# finishing each save their database, so a stage reruns from the last one.
$(FLOW_STAMP)/lane-cts.done: $(FLOW_STAMP)/lane-route.inputs $(FLOW_STAMP)/lane-place.done
	$(LANE_ORFS) clean_cts
	$(LANE_ORFS) do-cts
	touch $@

$(FLOW_STAMP)/lane-grt.done: $(FLOW_STAMP)/lane-cts.done
	rm -f $(LANE_RESULTS)/5_1_grt.odb
	$(LANE_ORFS) do-grt
	touch $@

$(FLOW_STAMP)/lane-route.done: $(FLOW_STAMP)/lane-grt.done
	rm -f $(LANE_RESULTS)/5_2_route.odb $(LANE_RESULTS)/5_3_fillcell.odb $(LANE_RESULTS)/5_route.odb
	$(LANE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(FLOW_STAMP)/lane-final.done: $(FLOW_STAMP)/lane-route.done
	rm -f $(LANE_RESULTS)/6_*
	$(LANE_ORFS) do-finish
	$(LANE_ORFS) do-gds
	touch $@

# One session for each corner: with several corners loaded, the fast view
# would take the slow clock-to-output. The routed lane's views are taken
# from the variant that make signoff chose, and written into its results.
$(FLOW_STAMP)/lane-abstract.done: $(FLOW_STAMP)/lane-abstract.inputs \
        $(if $(filter final,$(LANE_ABSTRACT_STAGE)),$(LANE_FINAL_DONE),$(FLOW_STAMP)/lane-place.done)
	for corner in slow typ fast; do \
	    $(LANE_ORFS) FLOW_VARIANT=$(LANE_ABSTRACT_VARIANT) run RUN_SCRIPT=$(VVP_ROOT)/flow/abstract.tcl \
	        RUN_LOG_NAME_STEM=abstract_$$corner ABSTRACT_CORNER=$$corner \
	        ABSTRACT_STAGE=$(LANE_ABSTRACT_STAGE) || exit 1; \
	done
	touch $@

lane-check: $(FLOW_STAMP)/lane-place.done
	$(FLOORPLAN_CHECK_LANE)

lane-report: $(FLOW_STAMP)/lane-place.done
	$(LANE_ORFS) run RUN_SCRIPT=$(VVP_ROOT)/flow/report_placed.tcl RUN_LOG_NAME_STEM=report_placed

# ============================================================================
# Lane ECO
# ============================================================================

# The ECO stage of eco.tcl on the routed lane, in the lane's eco variant,
# with the buffers and hold delay cells only. It reads the reports of
# sign-off's timing run on the lane's base variant (make lane-variant),
# which must exist, and reruns when their content or eco.tcl changes.
LANE_ECO_TIMING       = $(VVP_ROOT)/$(LANE_PRECHECK)/timing
LANE_ECO_SETUP_REPORT = $(LANE_ECO_TIMING)/func/slow_1p08V_125C/setup.rpt
LANE_ECO_CAP_REPORT   = $(LANE_ECO_TIMING)/func/slow_1p08V_125C/max_capacitance.rpt
LANE_ECO_SLEW_REPORT  = $(LANE_ECO_TIMING)/func/slow_1p08V_125C/max_slew.rpt
LANE_ECO_HOLD_REPORTS = $(LANE_ECO_TIMING)/func/fast_1p32V_m40C/hold.rpt \
                        $(LANE_ECO_TIMING)/shift/fast_1p32V_m40C/hold.rpt
# Sign-off's hold slack on the partition alone under which the ECO stage
# runs, and the slack on the flow's extraction to which it mends every
# endpoint. The own flat timing reads the lane's paths behind the top's
# clock trunk: run P13 missed hold there by 0.008 ns inside a lane that met
# it alone, and run P20 by 0.035 ns at a shift endpoint that sign-off read
# at -0.0072 ns on the partition and the flow's extraction at +0.0135 ns.
LANE_ECO_HOLD_MARGIN     = 0.07
LANE_ECO_OWN_HOLD_MARGIN = 0.08
LANE_ECO_REPORTS = $(LANE_ECO_SETUP_REPORT) $(LANE_ECO_CAP_REPORT) $(LANE_ECO_SLEW_REPORT) $(LANE_ECO_HOLD_REPORTS)
LANE_ECO_RESULTS = $(FLOW_BUILD)/vvp_lane/results/ihp-sg13g2/vvp_lane/eco
LANE_ECO_ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(ORFS_CORES) FLOW_VARIANT=eco \
                DESIGN_CONFIG=$(VVP_ROOT)/flow/vvp_lane/config.mk WORK_HOME=$(FLOW_BUILD)/vvp_lane \
                VVP_ECO_SETUP_REPORT=$(LANE_ECO_SETUP_REPORT) VVP_ECO_CAP_REPORT=$(LANE_ECO_CAP_REPORT) \
                VVP_ECO_SLEW_REPORT=$(LANE_ECO_SLEW_REPORT) VVP_ECO_HOLD_REPORTS='$(LANE_ECO_HOLD_REPORTS)' \
                VVP_ECO_HOLD_MARGIN=$(LANE_ECO_HOLD_MARGIN) VVP_ECO_OWN_HOLD_MARGIN=$(LANE_ECO_OWN_HOLD_MARGIN)

.PHONY: lane-eco
lane-eco: $(FLOW_STAMP)/lane-eco.done

$(FLOW_STAMP)/lane-eco.inputs: FORCE
	for report in $(LANE_ECO_REPORTS); do test -s $$report || exit 1; done
	@echo "hold $(LANE_ECO_HOLD_MARGIN) own $(LANE_ECO_OWN_HOLD_MARGIN)" > $@.margins
	$(call update_stamp,$@,$(VVP_ROOT)/flow/eco.tcl $(LANE_ECO_REPORTS) $@.margins)

$(FLOW_STAMP)/lane-eco.done: $(FLOW_STAMP)/lane-final.done $(FLOW_STAMP)/lane-eco.inputs
	for report in $(LANE_ECO_REPORTS); do test -s $$report || exit 1; done
	rm -rf $(LANE_ECO_RESULTS)
	mkdir -p $(LANE_ECO_RESULTS)
	$(LANE_ECO_ORFS) run RUN_SCRIPT=$(VVP_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(LANE_ECO_ORFS) do-6_report
	$(LANE_ECO_ORFS) do-gds
	touch $@

# ============================================================================
# Top
# ============================================================================

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-abstract top-check top-report
top-synth: $(FLOW_STAMP)/top-synth.done
top-floorplan: $(FLOW_STAMP)/top-floorplan.done
top-place: $(FLOW_STAMP)/top-place.done
top-cts: $(FLOW_STAMP)/top-cts.done
top-grt: $(FLOW_STAMP)/top-grt.done
top-route: $(FLOW_STAMP)/top-route.done
top-final: $(FLOW_STAMP)/top-final.done
top-abstract: $(FLOW_STAMP)/top-abstract.done

$(FLOW_STAMP)/top-synth.done: $(FLOW_STAMP)/top-synth.inputs $(FLOW_STAMP)/lane-abstract.done
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	touch $@

$(FLOW_STAMP)/top-floorplan.done: $(FLOW_STAMP)/top-floorplan.inputs $(FLOW_STAMP)/top-synth.done
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) do-floorplan
	touch $@

$(FLOW_STAMP)/top-place.done: $(FLOW_STAMP)/top-place.inputs $(FLOW_STAMP)/top-floorplan.done
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) do-place
	touch $@

$(FLOW_STAMP)/top-cts.done: $(FLOW_STAMP)/top-route.inputs $(FLOW_STAMP)/top-place.done
	$(TOP_ORFS) clean_cts
	$(TOP_ORFS) do-cts
	touch $@

$(FLOW_STAMP)/top-grt.done: $(FLOW_STAMP)/top-cts.done
	rm -f $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) do-grt
	touch $@

# The top's detailed route ends after TOP_ROUTE_END_ITER iterations, and
# route_repair.tcl draws the nets of what is left again (run P24 kept four
# violations at one spot from the 14th iteration to the 43rd, five minutes
# an iteration). Its own input stamp, so that a change here reruns only the
# detailed route.
TOP_ROUTE_END_ITER = 16
TOP_DROUTE_INPUTS  = $(FLOW_STAMP)/top-route.inputs $(VVP_ROOT)/flow/route_repair.tcl
$(FLOW_STAMP)/top-droute.inputs: $(FLOW_STAMP)/top-route.inputs FORCE
	@echo "end iteration $(TOP_ROUTE_END_ITER)" > $@.settings
	$(call update_stamp,$@,$(TOP_DROUTE_INPUTS) $@.settings)

$(FLOW_STAMP)/top-route.done: $(FLOW_STAMP)/top-grt.done $(FLOW_STAMP)/top-droute.inputs
	rm -f $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) do-5_2_route DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_END_ITER) \
	    VVP_ROUTE_END_ITER=$(TOP_ROUTE_END_ITER) POST_DETAIL_ROUTE_TCL=$(VVP_ROOT)/flow/route_repair.tcl
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

TOP_GDS_ALLOW_EMPTY = vvp_pll|RM_IHPSG13_[0-9]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(FLOW_STAMP)/top-final.done: $(FLOW_STAMP)/top-route.done
	rm -f $(TOP_RESULTS)/6_*
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds GDS_ALLOW_EMPTY='$(TOP_GDS_ALLOW_EMPTY)'
	touch $@

$(FLOW_STAMP)/top-abstract.done: $(FLOW_STAMP)/top-final.done $(VVP_ROOT)/flow/abstract.tcl
	for corner in slow typ fast; do \
	    $(TOP_ORFS) run RUN_SCRIPT=$(VVP_ROOT)/flow/abstract.tcl \
	        RUN_LOG_NAME_STEM=abstract_$$corner ABSTRACT_CORNER=$$corner \
	        ABSTRACT_STAGE=final || exit 1; \
	done
	touch $@

top-check: $(FLOW_STAMP)/top-place.done
	$(FLOORPLAN_CHECK_TOP)

top-report: $(FLOW_STAMP)/top-place.done
	$(TOP_ORFS) run RUN_SCRIPT=$(VVP_ROOT)/flow/report_placed.tcl RUN_LOG_NAME_STEM=report_placed

# ============================================================================
# Top ECO
# ============================================================================

# Drive-strength ECO on the routed top (eco.tcl), in the eco variant,
# finished by the flow's own report and GDS steps. It reads the slow-corner
# setup and capacitance reports of sign-off's timing run on the base variant
# (make top-variant), which must exist, and reruns when their content or
# eco.tcl changes.
TOP_ECO_SETUP_REPORT = $(VVP_ROOT)/$(TOP_PRECHECK)/timing/func/slow_1p08V_125C/setup.rpt
TOP_ECO_CAP_REPORT   = $(VVP_ROOT)/$(TOP_PRECHECK)/timing/func/slow_1p08V_125C/max_capacitance.rpt
TOP_ECO_SLEW_REPORT  = $(VVP_ROOT)/$(TOP_PRECHECK)/timing/func/slow_1p08V_125C/max_slew.rpt
TOP_ECO_HOLD_REPORTS = $(VVP_ROOT)/$(TOP_PRECHECK)/timing/func/fast_1p32V_m40C/hold.rpt \
                       $(VVP_ROOT)/$(TOP_PRECHECK)/timing/shift/fast_1p32V_m40C/hold.rpt
# Sign-off's hold slack at which an endpoint gets a delay cell: the own flat
# timing, on the flow's extraction, read run P18's worst top endpoint
# 0.040 ns below sign-off's figure
TOP_ECO_HOLD_MARGIN  = 0.04
# Setup slack on the flow's extraction under which the ECO stage reads a
# path of its own timing for weak drivers (eco.tcl). The flow's extraction
# read run P20's worst top path at -0.871 ns, where sign-off read
# -1.607 ns: on that top, 178 endpoints' paths under 0.8 ns gave 45 weak
# drivers more than sign-off's report (11).
TOP_ECO_OWN_SETUP_MARGIN = 0.8
TOP_ECO_ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(ORFS_CORES) FLOW_VARIANT=eco \
               DESIGN_CONFIG=$(VVP_ROOT)/flow/vvp/config.mk WORK_HOME=$(FLOW_BUILD)/vvp \
               LANE_VARIANT=$(LANE_ABSTRACT_VARIANT) \
               VVP_ECO_SETUP_REPORT=$(TOP_ECO_SETUP_REPORT) VVP_ECO_CAP_REPORT=$(TOP_ECO_CAP_REPORT) \
               VVP_ECO_SLEW_REPORT=$(TOP_ECO_SLEW_REPORT) VVP_ECO_HOLD_REPORTS='$(TOP_ECO_HOLD_REPORTS)' \
               VVP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) VVP_ECO_OWN_SETUP_MARGIN=$(TOP_ECO_OWN_SETUP_MARGIN) \
               VVP_ECO_CLOCK_REPORT=$(TOP_ECO_CLOCK_REPORT)
# Sign-off's clocks check, for clock pins over the clock slew limit
TOP_ECO_CLOCK_REPORT = $(VVP_ROOT)/$(TOP_PRECHECK)/report.json
TOP_ECO_REPORTS = $(TOP_ECO_SETUP_REPORT) $(TOP_ECO_CAP_REPORT) $(TOP_ECO_SLEW_REPORT) $(TOP_ECO_HOLD_REPORTS) \
                  $(TOP_ECO_CLOCK_REPORT)
# The violations that the top's detailed route left (route_repair.tcl)
TOP_ROUTE_DRC_REPORT = $(FLOW_BUILD)/vvp/reports/ihp-sg13g2/vvp/base/5_route_drc.rpt
TOP_ECO_RESULTS = $(FLOW_BUILD)/vvp/results/ihp-sg13g2/vvp/eco

.PHONY: top-eco
top-eco: $(FLOW_STAMP)/top-eco.done

$(FLOW_STAMP)/top-eco.inputs: FORCE
	for report in $(TOP_ECO_REPORTS); do test -s $$report || exit 1; done
	@echo "hold $(TOP_ECO_HOLD_MARGIN) own setup $(TOP_ECO_OWN_SETUP_MARGIN)" > $@.margins
	test -f $(TOP_ROUTE_DRC_REPORT)
	$(call update_stamp,$@,$(VVP_ROOT)/flow/eco.tcl $(VVP_ROOT)/flow/route_repair_read.tcl $(TOP_ECO_REPORTS) $(TOP_ROUTE_DRC_REPORT) $@.margins)

$(FLOW_STAMP)/top-eco.done: $(FLOW_STAMP)/top-final.done $(FLOW_STAMP)/top-eco.inputs
	for report in $(TOP_ECO_REPORTS); do test -s $$report || exit 1; done
	rm -rf $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_RESULTS)
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(VVP_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(TOP_ECO_ORFS) do-6_report
	$(TOP_ECO_ORFS) do-gds GDS_ALLOW_EMPTY='$(TOP_GDS_ALLOW_EMPTY)'
	touch $@
