# ============================================================================
# Makefile -- build, check and sign-off entry points
# ============================================================================

PROJECT_DIR := $(abspath .)

# Speed grade in MHz, 800 or 900. Each grade builds in a folder of its own,
# and its sign-off configurations carry the suffix _g900 at 900 MHz.
SPEED_GRADE  ?= 800
GRADE_SUFFIX  = $(if $(filter 900,$(SPEED_GRADE)),_g900)
BUILD_DIR    ?= $(PROJECT_DIR)/build$(if $(filter 900,$(SPEED_GRADE)),/g900)

include tools/flow.mk
-include tools/flow_top.mk
-include tools/sim.mk
-include model/Makefile.inc
-include tools/handoff.mk
include tests/mutants/mutants.mk

.DEFAULT_GOAL := help

.PHONY: help
help:
	@echo "make ci          checks run by continuous integration"
	@echo "make xcheck      four-state run of the control outputs"
	@echo "make model       protocol and pipeline models (not in CI)"
	@echo "make slice-place slice from RTL through detailed placement"
	@echo "make signoff     every level from a clean build, then sign-off"
	@echo "                 (RELEASE=1 applies the release bars)"
	@echo "make handoff     hand-off views in build/handoff"
	@echo "make mutant-proofs  formal proofs of the surviving mutants (-bad: their bad cases)"
	@echo "SPEED_GRADE=900  builds, checks and hands off the 900 MHz grade in build/g900"
	@echo "                 (default 800 in build; make signoff builds both)"

# ============================================================================
# Continuous integration
# ============================================================================

CI_OUT = $(BUILD_DIR)/ci

.PHONY: ci ci-function ci-function-g900 ci-slice-flow ci-early ci-floorplan
ci:
	@mkdir -p $(CI_OUT)
	bash $(PROJECT_DIR)/scripts/ci_steps.sh $(CI_OUT)

ci-function:
	$(SIGNOFF) run signoff/qce_slice.toml -j $(THREADS) --only $(CI_FUNCTION) --out $(CI_OUT)/slice-function
	$(SIGNOFF) run signoff/qce_top.toml -j $(THREADS) --only $(CI_FUNCTION) --out $(CI_OUT)/top-function

CI_FUNCTION ?= lock,design,bench,mutants,coverage

# The 900 MHz grade: the lock of both configurations, and the top's design
# and bench
ci-function-g900:
	$(SIGNOFF) run signoff/qce_slice_g900.toml -j $(THREADS) --only lock --out $(CI_OUT)/slice-lock-g900
	$(SIGNOFF) run signoff/qce_top_g900.toml -j $(THREADS) --only lock,design,bench --out $(CI_OUT)/top-function-g900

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

# Sign-off runs on cores 0 to 7, beside the own checks on the others
SIGNOFF_JOBS ?= 8

# RELEASE=1 applies the sign-off command's release bars to every
# configuration
RELEASE ?=

# Both grades, each in its own build folder (SIGNOFF_GRADES=800 or 900 for
# one alone)
SIGNOFF_GRADES ?= 800 900

.PHONY: signoff
signoff:
	bash $(PROJECT_DIR)/scripts/signoff_steps.sh $(PROJECT_DIR)/build $(SIGNOFF_JOBS) '$(SIGNOFF_GRADES)' $(if $(RELEASE),release)

# ============================================================================
# Hand-off views: assembled GDS, abstracts, timing views, netlists,
# parasitics, constraints and reports of the signed-off build, with their
# manifest
# ============================================================================

HANDOFF ?= $(BUILD_DIR)/handoff
RUN     ?= unrecorded

# The hand-off collects the results of make signoff and rebuilds no layout,
# because a rebuilt layout would not be the one that sign-off judged. The
# top's abstract and Liberty (top-views), the stand-alone constraints
# (handoff-sdc) and the model's comparison with flat timing (top-model-check)
# come from tools/handoff.mk.
HANDOFF_TOP_VIEWS = $(TOP_VIEWS_DIR)
HANDOFF_SDC       = $(BUILD_DIR)/handoff-sdc
SIGNOFF_STEPS     = $(BUILD_DIR)/signoff-steps
HANDOFF_LEVELS    = qce_top qce_slice
HANDOFF_CORNERS   = ss tt ff
HANDOFF_MODES     = func shift
HANDOFF_RUNS      = $(subst :,.,$(FLAT_RUNS))

# Layout
HANDOFF_FILES  = gds/qce_top.gds=$(HANDOFF_TOP_FINAL)/qce_top.gds \
                 gds/qce_slice.gds=$(SLICE_FINAL)/qce_slice.gds \
                 lef/qce_top.lef=$(HANDOFF_TOP_VIEWS)/qce_top.lef \
                 lef/qce_slice.lef=$(SLICE_VIEWS)/qce_slice.lef \
                 lef/qce_pll.lef=$(TOP_PLL_VIEWS)/qce_pll.lef

# Timing views
HANDOFF_FILES += $(foreach corner,$(HANDOFF_CORNERS), \
                   lib/qce_top_$(corner).lib=$(HANDOFF_TOP_VIEWS)/qce_top_$(corner).lib \
                   lib/qce_slice_$(corner).lib=$(SLICE_VIEWS)/qce_slice_$(corner).lib \
                   lib/qce_pll_$(corner).lib=$(TOP_PLL_VIEWS)/qce_pll_$(corner).lib)

# Netlists after scan and routing, and the parasitics that flat timing reads
# at the slow and fast corners (one set of extraction rules serves both)
HANDOFF_FILES += netlist/qce_top.v=$(HANDOFF_TOP_NETLIST) \
                 netlist/qce_slice.v=$(SLICE_FINAL_NETLIST) \
                 spef/qce_top.slow.spef=$(HANDOFF_TOP_SPEF) \
                 spef/qce_top.fast.spef=$(HANDOFF_TOP_SPEF) \
                 spef/qce_slice.slow.spef=$(SLICE_SPEF_SLOW) \
                 spef/qce_slice.fast.spef=$(SLICE_SPEF_FAST)

# Stand-alone constraints by mode; the slice's are also its budgets
HANDOFF_FILES += $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
                   sdc/$(level).$(mode).sdc=$(HANDOFF_SDC)/$(level).$(mode).sdc))

# Flat timing, clock insertion and skew, and both sign-off reports
HANDOFF_FILES += $(foreach run,$(HANDOFF_RUNS), \
                   reports/flat/$(run).setup.rpt=$(HANDOFF_TOP_CHECKS)/flat/$(run).setup.rpt \
                   reports/flat/$(run).hold.rpt=$(HANDOFF_TOP_CHECKS)/flat/$(run).hold.rpt \
                   reports/flat/$(run).summary=$(HANDOFF_TOP_CHECKS)/flat/$(run).summary \
                   reports/flat/$(run).err_qid.rpt=$(HANDOFF_TOP_CHECKS)/flat/$(run).to.rpt \
                   reports/clock/$(run).summary=$(HANDOFF_TOP_CHECKS)/clock/$(run).summary \
                   reports/clock/$(run).log=$(HANDOFF_TOP_CHECKS)/clock/$(run).log \
                   reports/clock/$(run).arrivals.rpt=$(HANDOFF_TOP_CHECKS)/clock/$(run).arrivals.rpt) \
                 reports/signoff/$(HANDOFF_TOP_CONFIG).report.json=$(HANDOFF_TOP_REPORT) \
                 reports/signoff/qce_slice$(GRADE_SUFFIX).report.json=$(SLICE_SIGNOFF_REPORT)

# The flat and clock reports must be newer than both levels' netlists and
# parasitics, and the files that sign-off read must be unchanged since. The
# sign-off configurations name their files under the project's build
# folder at both grades, so build/ in a report stands for that folder.
HANDOFF_LAYOUT = $(HANDOFF_TOP_NETLIST) $(SLICE_FINAL_NETLIST) $(HANDOFF_TOP_SPEF) \
                 $(SLICE_SPEF_SLOW) $(SLICE_SPEF_FAST)

# The kit's fake memories have no layout, so their cells stay bare references
HANDOFF_BLACK_BOXES = fakeram_256x128 fakeregfile_128x64

HANDOFF_WORK = $(HANDOFF).partial

.PHONY: handoff handoff-check handoff-check-bad
handoff: top-views handoff-sdc top-model-check
	@rm -rf $(HANDOFF) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_WORK)/sdc $(HANDOFF_WORK)/reports/ir
	@status=0; \
	$(PYTHON) $(PROJECT_DIR)/scripts/handoff_collect.py --out $(HANDOFF_WORK) \
	  --project $(PROJECT_DIR) --build $(PROJECT_DIR)/build \
	  --judged $(SLICE_SIGNOFF_REPORT) --judged $(HANDOFF_TOP_REPORT) \
	  $(addprefix --after ,$(HANDOFF_LAYOUT)) --fresh 'reports/flat/*' --fresh 'reports/clock/*' \
	  $(HANDOFF_FILES) || status=1; \
	$(PYTHON) $(PROJECT_DIR)/scripts/handoff_gds.py $(HANDOFF_WORK)/gds/qce_top.gds \
	  --top qce_top --block qce_slice --count 8 --block-gds $(HANDOFF_WORK)/gds/qce_slice.gds \
	  --empty qce_pll $(addprefix --unresolved ,$(HANDOFF_BLACK_BOXES)) || status=1; \
	$(PYTHON) $(PROJECT_DIR)/scripts/handoff_budgets.py $(PROJECT_DIR)/doc/specification.rst \
	  $(HANDOFF_WORK)/sdc/port_budgets.txt || status=1; \
	$(PYTHON) $(PROJECT_DIR)/scripts/handoff_reports.py --out $(HANDOFF_WORK)/reports --pending $(PROJECT_DIR)/tb/pending \
	  qce_slice$(GRADE_SUFFIX)=$(SLICE_SIGNOFF_REPORT),$(SIGNOFF_STEPS)/slice-signoff.log \
	  $(HANDOFF_TOP_CONFIG)=$(HANDOFF_TOP_REPORT),$(SIGNOFF_STEPS)/$(HANDOFF_TOP_STEP).log || status=1; \
	$(PYTHON) $(PROJECT_DIR)/scripts/ir_total.py --limit $(IR_LIMIT_PCT) --pending $(PROJECT_DIR)/tb/pending \
	  --top $(HANDOFF_TOP_REPORT) --block $(SLICE_SIGNOFF_REPORT) --pll-net VDDPLL --pll-net VSSPLL \
	  > $(HANDOFF_WORK)/reports/ir/ir_sum.txt; \
	grep -q '^IR drop per rail \(pass\|FAIL\|open\)$$' $(HANDOFF_WORK)/reports/ir/ir_sum.txt \
	  || { cat $(HANDOFF_WORK)/reports/ir/ir_sum.txt; status=1; }; \
	[ $$status = 0 ] || { echo "Hand-off incomplete, what was collected is in $(HANDOFF_WORK)"; exit 1; }
	$(PYTHON) $(PROJECT_DIR)/scripts/handoff_manifest.py write $(HANDOFF_WORK) --release $(HANDOFF_RELEASE) \
	  --grade $(SPEED_GRADE) --run '$(RUN)' --project $(PROJECT_DIR)
	mv $(HANDOFF_WORK) $(HANDOFF)
	$(PYTHON) $(PROJECT_DIR)/scripts/handoff_manifest.py check $(HANDOFF)
	@cat $(HANDOFF)/reports/signoff/verdicts.txt $(HANDOFF)/reports/flat/*.summary \
	  $(HANDOFF)/reports/clock/*.summary
	@tail -1 $(HANDOFF)/reports/ir/ir_sum.txt

handoff-check:
	$(PYTHON) $(PROJECT_DIR)/scripts/handoff_manifest.py check $(HANDOFF)

# The check must fail on a changed, a missing and an unlisted file
handoff-check-bad:
	PYTHON=$(PYTHON) bash $(PROJECT_DIR)/scripts/handoff_check_bad.sh $(HANDOFF) $(HANDOFF)-bad
