# ============================================================================
# Makefile -- build, check and sign-off entry points
# ============================================================================

PROJECT_DIR := $(abspath .)
BUILD_DIR   ?= $(PROJECT_DIR)/build

include tools/flow.mk
-include tools/flow_top.mk
-include tools/sim.mk
-include model/Makefile.inc

.DEFAULT_GOAL := help

.PHONY: help
help:
	@echo "make ci          checks run by continuous integration"
	@echo "make sim         testbench runs in the simulator"
	@echo "make model       protocol and pipeline models (not in CI)"
	@echo "make slice-place slice from RTL through detailed placement"
	@echo "make signoff     every level from a clean build, then sign-off"
	@echo "make handoff     hand-off views in build/handoff"

# ============================================================================
# Continuous integration
# ============================================================================

CI_OUT = $(BUILD_DIR)/ci

.PHONY: ci ci-function ci-slice-flow ci-early ci-floorplan
ci:
	@mkdir -p $(CI_OUT)
	bash $(PROJECT_DIR)/scripts/ci_steps.sh $(CI_OUT)

ci-function:
	$(SIGNOFF) run signoff/qce_slice.toml -j $(THREADS) --only $(CI_FUNCTION) --out $(CI_OUT)/slice-function
	$(SIGNOFF) run signoff/qce_top.toml -j $(THREADS) --only $(CI_FUNCTION) --out $(CI_OUT)/top-function

CI_FUNCTION ?= lock,design,bench,mutants,coverage

ci-slice-flow: slice-ci

# The top's early run reads the slice's timing views, which come from the
# routed slice; the slice takes about two minutes to route.
ci-early: slice-views-final
	$(SIGNOFF) run signoff/qce_slice.toml -j $(THREADS) --early $(SLICE)/ci/qce_slice_gp.def --out $(CI_OUT)/slice-early
	$(SIGNOFF) run signoff/qce_top.toml -j $(THREADS) --early $(TOP)/synth/qce_top.v --out $(CI_OUT)/top-early

# The floorplan and scan targets are held on the placed, stitched slice
ci-floorplan: slice-check-floorplan slice-check-floorplan-bad

# ============================================================================
# Sign-off: every level from a clean build, the sign-off command at each
# level, and the project's own checks
# ============================================================================

SIGNOFF_JOBS ?= 8

.PHONY: signoff
signoff:
	bash $(PROJECT_DIR)/scripts/signoff_steps.sh $(BUILD_DIR)/signoff-steps $(SIGNOFF_JOBS)

# ============================================================================
# Hand-off views: assembled GDS, slice abstract and timing views, PLL views,
# netlists, parasitics and constraints
# ============================================================================

HANDOFF = $(BUILD_DIR)/handoff

.PHONY: handoff
handoff: top-final slice-views-final
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc
	cp $(TOP_FINAL)/qce_top.gds $(SLICE_FINAL)/qce_slice.gds $(HANDOFF)/gds/
	cp $(SLICE_VIEWS)/qce_slice.lef views/qce_pll.lef $(HANDOFF)/lef/
	cp $(SLICE_VIEWS)/qce_slice_*.lib views/qce_pll_*.lib $(HANDOFF)/lib/
	cp $(TOP_FINAL)/qce_top.v $(SLICE_FINAL)/qce_slice.v $(HANDOFF)/netlist/
	cp $(TOP_FINAL)/qce_top.spef $(SLICE_FINAL)/qce_slice.spef $(HANDOFF)/spef/
	cp constraints/*.sdc $(HANDOFF)/sdc/
	@ls -R $(HANDOFF)
