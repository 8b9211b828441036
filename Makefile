# ============================================================================
# Makefile  Build, check and sign-off targets of the VVP
# ============================================================================

SHELL   := /bin/bash
SIGNOFF ?= signoff
JOBS    ?= 4

.PHONY: all bench bench-lane bench-top early early-lane early-top check ci \
        signoff signoff-lane signoff-top top-variant own-checks

# The default builds both levels to GDS and gathers the hand-off views
all: views

# The top's flow variant that sign-off, the own checks and the hand-off
# read: base, or eco where make signoff ran the ECO stage
TOP_VARIANT_FILE = build/signoff/top_variant
TOP_VARIANT ?= $(shell cat $(TOP_VARIANT_FILE) 2>/dev/null || echo base)
TOP_PRECHECK = build/signoff/vvp.pre

include flow/flow.mk
include flow/sim.mk
include flow/checks.mk
include flow/handoff.mk

# ============================================================================
# Function
# ============================================================================

bench: bench-lane bench-top

bench-lane:
	$(SIGNOFF) run signoff/vvp_lane.toml --only lock,design,bench -j $(JOBS) --out build/signoff/vvp_lane.bench

bench-top:
	$(SIGNOFF) run signoff/vvp.toml --only lock,design,bench -j $(JOBS) --out build/signoff/vvp.bench

# ============================================================================
# Constraints before routing
# ============================================================================

early: early-lane early-top

early-lane: lane-place
	$(SIGNOFF) run signoff/vvp_lane.toml --early $(LANE_PLACED_ODB) -j $(JOBS)

early-top: top-synth
	$(SIGNOFF) run signoff/vvp.toml --early $(TOP_SYNTH_NETLIST) -j $(JOBS)

# ============================================================================
# Floorplan and scan targets
# ============================================================================

check: lane-check top-check

# ============================================================================
# Sign-off
# ============================================================================

# Every level to GDS, the sign-off command on the lane and then the top, in
# both modes at every corner, and the project's own checks. Each run keeps
# its report in build/signoff/LEVEL. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv. The partition's run starts once it is routed, beside the
# top's flow. The routed top is first timed alone by sign-off (build/signoff/
# vvp.pre); where its slow-corner setup report shows a violated path, the
# ECO stage (flow/eco.tcl) mends it on the routed database, and the ECO top
# (flow variant eco) is the one that sign-off, the own checks and the
# hand-off read. build/signoff/top_variant names it. The top's full run
# waits for the partition's report, which its 'levels' check reads; the own
# checks run beside it. A failed check does not stop the others, and the
# target fails at the end if any did.
SIGNOFF_FLAGS ?=
SIGNOFF_STATUS = build/signoff/status

signoff:
	@rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) -j 3 signoff-steps
	@if ls $(SIGNOFF_STATUS)/*.failed >/dev/null 2>&1; then \
	    echo "signoff: failed: $$(cd $(SIGNOFF_STATUS) && ls)"; exit 1; fi

.PHONY: signoff-steps signoff-lane-step top-variant-step signoff-top-step own-checks-step analog-supply-step
signoff-steps: signoff-lane-step top-variant-step signoff-top-step own-checks-step analog-supply-step

signoff-lane-step: lane-final lane-abstract
	$(MAKE) signoff-lane || touch $(SIGNOFF_STATUS)/signoff-lane.failed

top-variant-step: top-final
	$(MAKE) top-variant

signoff-top-step: top-variant-step signoff-lane-step
	$(MAKE) signoff-top || touch $(SIGNOFF_STATUS)/signoff-top.failed

own-checks-step: top-variant-step lane-final
	$(MAKE) -k own-checks || touch $(SIGNOFF_STATUS)/own-checks.failed

# Reads the top's LVS extraction, so it follows the top's run
analog-supply-step: signoff-top-step
	$(MAKE) analog-supply || touch $(SIGNOFF_STATUS)/analog-supply.failed

signoff-lane:
	$(SIGNOFF) run signoff/vvp_lane.toml -j $(JOBS) --out build/signoff/vvp_lane $(SIGNOFF_FLAGS)

# The top's run has the machine to itself but for the own checks
TOP_JOBS ?= 10
signoff-top:
	$(SIGNOFF) run signoff/vvp.toml -D variant=$(TOP_VARIANT) -j $(TOP_JOBS) --out build/signoff/vvp $(SIGNOFF_FLAGS)

# The routed top's timing alone (sign-off's timing group, on the base
# variant), then the ECO stage where the slow-corner setup report shows a
# violated path, the capacitance or slew report a pin over its limit, or
# a fast-corner hold report an endpoint under the ECO stage's hold margin.
# The ECO stage also moves late top registers back into the partitions'
# window, but only when one of those starts it. A missing report fails the step. Where the ECO stage
# fails, the top stays at base, whose sign-off then fails on that path.
# Seen to fail once on a bad input: with SIGNOFF=false no report was
# written, and the step stopped with its message and named no variant.
# On run P16's routed top it read the ten setup misses, ran the ECO stage
# and named eco.
top-variant:
	@mkdir -p $(dir $(TOP_VARIANT_FILE)) $(SIGNOFF_STATUS)
	@rm -f $(TOP_VARIANT_FILE)
	-$(SIGNOFF) run signoff/vvp.toml --only timing -D variant=base -j $(TOP_JOBS) --out $(TOP_PRECHECK)
	@test -s $(TOP_ECO_SETUP_REPORT) || { echo "top-variant: no slow-corner setup report in $(TOP_PRECHECK)"; exit 1; }
	@test -s $(TOP_ECO_CAP_REPORT) || { echo "top-variant: no slow-corner capacitance report in $(TOP_PRECHECK)"; exit 1; }
	@test -s $(TOP_ECO_SLEW_REPORT) || { echo "top-variant: no slow-corner slew report in $(TOP_PRECHECK)"; exit 1; }
	@for report in $(TOP_ECO_HOLD_REPORTS); do test -s $$report || { echo "top-variant: no fast-corner hold report $$report"; exit 1; }; done
	@if grep -q '(VIOLATED)' $(TOP_ECO_SETUP_REPORT) $(TOP_ECO_CAP_REPORT) $(TOP_ECO_SLEW_REPORT) || \
	    awk '/slack \((MET|VIOLATED)\)/ && $$1 < $(TOP_ECO_HOLD_MARGIN) {found = 1} END {exit !found}' $(TOP_ECO_HOLD_REPORTS); then \
	    echo "top-variant: setup, capacitance or slew violated at the slow corner, or hold under $(TOP_ECO_HOLD_MARGIN) ns at the fast corner: ECO stage"; \
	    if $(MAKE) top-eco; then echo eco > $(TOP_VARIANT_FILE); \
	    else echo "top-variant: ECO stage failed, the top stays at base"; \
	        touch $(SIGNOFF_STATUS)/top-eco.failed; echo base > $(TOP_VARIANT_FILE); fi; \
	else echo base > $(TOP_VARIANT_FILE); fi
	@echo "top-variant: $$(cat $(TOP_VARIANT_FILE))"

own-checks: sim checks

# Small layout pictures of both routed levels for runs/ (committed)
.PHONY: pictures
pictures: lane-final top-final
	bash scripts/layout_pictures.sh $(VVP_ROOT)/build/flow $(HANDOFF_TOP_VARIANT)

# ============================================================================
# Continuous integration
# ============================================================================

ci:
	bash scripts/ci_checks.sh
