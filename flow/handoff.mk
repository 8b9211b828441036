# ============================================================================
# handoff.mk  Hand-off views for chip integration and their read-back
# ============================================================================

# 'views' brings both levels up to date and then gathers the views from the
# results as they stand ('handoff', which never starts a flow stage). The
# SPEF files are the ones sign-off extracted, so 'make signoff' must have
# run on the same databases. HANDOFF_RUN names the run in the manifest.
HANDOFF         = $(VVP_ROOT)/build/handoff
HANDOFF_RUN     ?= unnamed
HANDOFF_THREADS ?= 2
HANDOFF_SIGNOFF = $(VVP_ROOT)/build/signoff
# The top's views come from the variant that make signoff chose and signed
# off into build/signoff/vvp: the flow's routed top (base) or its ECO stage
# (eco)
HANDOFF_TOP_VARIANT ?= $(TOP_VARIANT)
HANDOFF_TOP_RESULTS  = $(FLOW_BUILD)/vvp/results/ihp-sg13g2/vvp/$(HANDOFF_TOP_VARIANT)
HANDOFF_TOP_SIGNOFF  = $(HANDOFF_SIGNOFF)/vvp
HANDOFF_TOP_DONE     = $(FLOW_STAMP)/top-$(if $(filter-out base,$(HANDOFF_TOP_VARIANT)),$(HANDOFF_TOP_VARIANT),final).done
HANDOFF_PYTHON  ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_CHECK    = CHECK_THREADS=$(HANDOFF_THREADS) $(VVP_ROOT)/scripts/run_check.sh

SRAM_KIT  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_1P   = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_2P   = RM_IHPSG13_2P_512x32_c2_bm_bist
SPEF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# The flow's copy of the cell library, as the flow and sign-off read it.
# The kit's own copy differs, and moved the reference register of the ring
# budgets in the partition's SDC to another register than sign-off's.
CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
LANE_SLOW_LIBS = $(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(SRAM_KIT)/lib/$(SRAM_2P)_slow_1p08V_125C.lib
TOP_SLOW_LIBS  = $(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(SRAM_KIT)/lib/$(SRAM_1P)_slow_1p08V_125C.lib \
                 $(HANDOFF)/vvp_pll/vvp_pll_slow.lib \
                 $(HANDOFF)/vvp_lane/vvp_lane_slow.lib

.PHONY: views handoff handoff-views handoff-budgets handoff-check handoff-manifest pin-table

views: $(FLOW_STAMP)/lane-abstract.done $(HANDOFF_TOP_DONE)
	$(MAKE) --no-print-directory handoff

# ============================================================================
# Views
# ============================================================================

handoff:
	rm -rf $(HANDOFF) $(VVP_ROOT)/build/checks/handoff-*
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-budgets
	$(MAKE) --no-print-directory handoff-check
	$(MAKE) --no-print-directory handoff-manifest

handoff-views:
	mkdir -p $(HANDOFF)/vvp $(HANDOFF)/vvp_lane $(HANDOFF)/vvp_pll
	@for corner in $(SPEF_CORNERS); do for spef in $(HANDOFF_TOP_SIGNOFF)/parasitics/$$corner.spef \
	        $(HANDOFF_SIGNOFF)/vvp_lane/parasitics/$$corner.spef; do \
	    test -s $$spef || { echo "handoff: no sign-off SPEF $$spef"; exit 1; }; \
	done; done

# Partition
	cp $(LANE_RESULTS)/vvp_lane.lef $(HANDOFF)/vvp_lane/
	cp $(LANE_RESULTS)/6_final.gds $(HANDOFF)/vvp_lane/vvp_lane.gds
	cp $(FLOW_BUILD)/vvp_lane/abstract/vvp_lane_slow.lib $(FLOW_BUILD)/vvp_lane/abstract/vvp_lane_typ.lib \
	   $(FLOW_BUILD)/vvp_lane/abstract/vvp_lane_fast.lib $(HANDOFF)/vvp_lane/

# PLL
	cp $(VVP_ROOT)/views/pll/vvp_pll.lef $(VVP_ROOT)/views/pll/vvp_pll_slow.lib \
	   $(VVP_ROOT)/views/pll/vvp_pll_typ.lib $(VVP_ROOT)/views/pll/vvp_pll_fast.lib \
	   $(VVP_ROOT)/tb/models/vvp_pll_model.sv $(HANDOFF)/vvp_pll/
	$(HANDOFF_PYTHON) $(VVP_ROOT)/scripts/handoff_pll.py $(VVP_ROOT)/views/pll/vvp_pll.lef $(HANDOFF)/vvp_pll

# Top GDS with the partition, SRAM and PLL layouts
	$(HANDOFF_PYTHON) $(VVP_ROOT)/scripts/handoff_gds.py $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF)/vvp/vvp.gds \
	    $(HANDOFF)/vvp/empty_cells.txt '$(TOP_GDS_ALLOW_EMPTY)' \
	    $(LANE_RESULTS)/6_final.gds $(SRAM_KIT)/gds/$(SRAM_2P).gds $(SRAM_KIT)/gds/$(SRAM_1P).gds \
	    $(HANDOFF)/vvp_pll/vvp_pll.gds

# Netlists and parasitics
	HANDOFF_ODB=$(LANE_RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF)/vvp_lane \
	    $(HANDOFF_OPENROAD) $(VVP_ROOT)/scripts/handoff_netlist.tcl > $(HANDOFF)/vvp_lane/netlist.log
	HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF)/vvp \
	    $(HANDOFF_OPENROAD) $(VVP_ROOT)/scripts/handoff_netlist.tcl > $(HANDOFF)/vvp/netlist.log
	for corner in $(SPEF_CORNERS); do \
	    cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/vvp/vvp_$$corner.spef || exit 1; \
	    cp $(HANDOFF_SIGNOFF)/vvp_lane/parasitics/$$corner.spef $(HANDOFF)/vvp_lane/vvp_lane_$$corner.spef || exit 1; \
	done

# Constraints of each mode, from the files that the level's sign-off
# configuration lists for that mode
	for mode in func shift; do \
	    lane_sdc=$$($(HANDOFF_PYTHON) $(VVP_ROOT)/scripts/mode_sdc.py $(VVP_ROOT)/signoff/vvp_lane.toml $$mode) || exit 1; \
	    top_sdc=$$($(HANDOFF_PYTHON) $(VVP_ROOT)/scripts/mode_sdc.py $(VVP_ROOT)/signoff/vvp.toml $$mode) || exit 1; \
	    HANDOFF_MODE=$$mode HANDOFF_LIBS="$(LANE_SLOW_LIBS)" HANDOFF_ODB=$(LANE_RESULTS)/6_final.odb \
	    HANDOFF_SPEF=$(HANDOFF)/vvp_lane/vvp_lane_slow_1p08V_125C.spef HANDOFF_SDC="$$lane_sdc" \
	    HANDOFF_DIR=$(HANDOFF)/vvp_lane $(HANDOFF_OPENROAD) $(VVP_ROOT)/flow/write_sdc.tcl \
	        > $(HANDOFF)/vvp_lane/sdc_$$mode.log || exit 1; \
	    HANDOFF_MODE=$$mode HANDOFF_LIBS="$(TOP_SLOW_LIBS)" HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb \
	    HANDOFF_SPEF=$(HANDOFF)/vvp/vvp_slow_1p08V_125C.spef HANDOFF_SDC="$$top_sdc" \
	    HANDOFF_DIR=$(HANDOFF)/vvp $(HANDOFF_OPENROAD) $(VVP_ROOT)/flow/write_sdc.tcl \
	        > $(HANDOFF)/vvp/sdc_$$mode.log || exit 1; \
	    test -s $(HANDOFF)/vvp_lane/vvp_lane_$$mode.sdc -a -s $(HANDOFF)/vvp/vvp_$$mode.sdc || exit 1; \
	done

# ============================================================================
# Partition budgets
# ============================================================================

# Flat timing of the hand-off netlists and SPEF at the slow corner gives
# each partition boundary's figure beside the budget of the split. The
# partition's func SDC that it checks is the hand-off file, written from
# the func mode of the partition's sign-off configuration.
HANDOFF_FLAT = $(HANDOFF)/vvp/vvp.v $(HANDOFF)/vvp/vvp_slow_1p08V_125C.spef $(HANDOFF)/vvp_lane/vvp_lane.v \
               $(foreach lane,0 1 2 3,$(HANDOFF)/vvp_lane/vvp_lane_slow_1p08V_125C.spef)

handoff-budgets:
	$(HANDOFF_CHECK) sta handoff-budgets $(VVP_ROOT)/scripts/handoff_budgets.tcl \
	    $(HANDOFF)/vvp_lane/vvp_lane_func.sdc $(HANDOFF)/vvp_lane $(HANDOFF_FLAT)

# ============================================================================
# Read-back
# ============================================================================

handoff-check:
	$(HANDOFF_CHECK) openroad handoff-readback-slow $(VVP_ROOT)/scripts/handoff_readback.tcl slow $(HANDOFF) slow_1p08V_125C
	$(HANDOFF_CHECK) openroad handoff-readback-typ $(VVP_ROOT)/scripts/handoff_readback.tcl typ $(HANDOFF) typ_1p20V_25C
	$(HANDOFF_CHECK) openroad handoff-readback-fast $(VVP_ROOT)/scripts/handoff_readback.tcl fast $(HANDOFF) fast_1p32V_m40C
	$(HANDOFF_PYTHON) $(VVP_ROOT)/scripts/handoff_gds_check.py $(HANDOFF)/vvp/vvp.gds $(HANDOFF)/vvp/empty_cells.txt \
	    2>&1 | tee $(VVP_ROOT)/build/checks/handoff-gds.log; test $${PIPESTATUS[0]} -eq 0

# ============================================================================
# Manifest
# ============================================================================

handoff-manifest:
	$(HANDOFF_PYTHON) $(VVP_ROOT)/scripts/handoff_manifest.py $(VVP_ROOT) $(HANDOFF) '$(HANDOFF_RUN)$(if $(filter-out base,$(HANDOFF_TOP_VARIANT)), (top $(HANDOFF_TOP_VARIANT)))'

# ============================================================================
# Pin table of the integration notes (committed)
# ============================================================================

pin-table:
	HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb HANDOFF_RUN='$(HANDOFF_RUN)' \
	    $(HANDOFF_OPENROAD) $(VVP_ROOT)/scripts/handoff_pins.tcl > $(VVP_ROOT)/build/pins.log
	sed -n '/^\.\. =====/,$$p' $(VVP_ROOT)/build/pins.log > $(VVP_ROOT)/doc/integration_pins.rst
	grep -q '^====' $(VVP_ROOT)/doc/integration_pins.rst
