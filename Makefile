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

CI_FUNCTION ?= lock,design,bench,mutants

ci-slice-flow: slice-ci

ci-early:
	$(SIGNOFF) run signoff/qce_slice.toml -j $(THREADS) --early $(SLICE)/ci/qce_slice_gp.def --out $(CI_OUT)/slice-early
	$(SIGNOFF) run signoff/qce_top.toml -j $(THREADS) --early $(TOP)/synth/qce_top.v --out $(CI_OUT)/top-early

ci-floorplan: slice-check-floorplan-bad
	$(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --config $(SLICE_CONFIG) \
	  --floorplan $(SLICE)/place/qce_slice.floorplan.def --def $(SLICE)/ci/qce_slice_gp.def \
	  --lef-dir $(PLATFORM_DIR)/lef

# ============================================================================
# Sign-off: every level from a clean build, the sign-off command at each
# level, and the project's own checks
# ============================================================================

SIGNOFF_JOBS ?= 8

.PHONY: signoff
signoff:
	bash $(PROJECT_DIR)/scripts/signoff_steps.sh $(BUILD_DIR)/signoff-steps $(SIGNOFF_JOBS)
