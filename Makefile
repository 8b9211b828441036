# ============================================================================
# Makefile  Build, check and sign-off targets of the VVP
# ============================================================================

SHELL   := /bin/bash
SIGNOFF ?= signoff
JOBS    ?= 4

.PHONY: all bench bench-lane bench-top early early-lane early-top check ci \
        signoff signoff-lane signoff-top own-checks

# The default builds both levels to GDS and gathers the hand-off views
all: views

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
# top's flow; the top's run waits for the partition's report, which its
# 'levels' check reads; the own checks run beside the top's. A failed check
# does not stop the others, and the target fails at the end if any did.
SIGNOFF_FLAGS ?=
SIGNOFF_STATUS = build/signoff/status

signoff:
	@rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) -j 3 signoff-steps
	@if ls $(SIGNOFF_STATUS)/*.failed >/dev/null 2>&1; then \
	    echo "signoff: failed: $$(cd $(SIGNOFF_STATUS) && ls)"; exit 1; fi

.PHONY: signoff-steps signoff-lane-step signoff-top-step own-checks-step analog-supply-step
signoff-steps: signoff-lane-step signoff-top-step own-checks-step analog-supply-step

signoff-lane-step: lane-final lane-abstract
	$(MAKE) signoff-lane || touch $(SIGNOFF_STATUS)/signoff-lane.failed

signoff-top-step: top-final signoff-lane-step
	$(MAKE) signoff-top || touch $(SIGNOFF_STATUS)/signoff-top.failed

own-checks-step: top-final lane-final
	$(MAKE) -k own-checks || touch $(SIGNOFF_STATUS)/own-checks.failed

# Reads the top's LVS extraction, so it follows the top's run
analog-supply-step: signoff-top-step
	$(MAKE) analog-supply || touch $(SIGNOFF_STATUS)/analog-supply.failed

signoff-lane:
	$(SIGNOFF) run signoff/vvp_lane.toml -j $(JOBS) --out build/signoff/vvp_lane $(SIGNOFF_FLAGS)

# The top's run has the machine to itself but for the own checks
TOP_JOBS ?= 10
signoff-top:
	$(SIGNOFF) run signoff/vvp.toml -j $(TOP_JOBS) --out build/signoff/vvp $(SIGNOFF_FLAGS)

own-checks: sim checks

# The top's ECO stage and its sign-off: make top-eco reads the slow setup
# report of the base variant's sign-off run (make signoff-top), so this
# follows make signoff. Its report goes to build/signoff/vvp.eco; make views
# HANDOFF_TOP_VARIANT=eco gathers the hand-off views from it.
.PHONY: signoff-eco
signoff-eco:
	$(MAKE) top-eco
	$(SIGNOFF) run signoff/vvp.toml -D variant=eco -j $(TOP_JOBS) --out build/signoff/vvp.eco $(SIGNOFF_FLAGS)

# Small layout pictures of both routed levels for runs/ (committed)
.PHONY: pictures
pictures: lane-final top-final
	bash scripts/layout_pictures.sh $(VVP_ROOT)/build/flow $(HANDOFF_TOP_VARIANT)

# ============================================================================
# Continuous integration
# ============================================================================

ci:
	bash scripts/ci_checks.sh
