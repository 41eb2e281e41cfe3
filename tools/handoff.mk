# ============================================================================
# handoff.mk -- top-level hand-off views and stand-alone constraints
# ============================================================================

# The release handed off and the top's results that it takes
HANDOFF_RELEASE    ?= 1.5
HANDOFF_TOP_FINAL   = $(TOP_FINAL)
HANDOFF_TOP_DB      = $(TOP_RESULTS)/6_final.odb
HANDOFF_TOP_CHECKS  = $(TOP_CHECKS)
HANDOFF_TOP_REPORT  = $(TOP_SIGNOFF_REPORT)
HANDOFF_TOP_CONFIG  = qce_top$(GRADE_SUFFIX)
HANDOFF_TOP_STEP    = top-signoff
TOP_VIEWS_DIR       = $(TOP)/views
HANDOFF_TOP_NETLIST = $(HANDOFF_TOP_FINAL)/qce_top.v
HANDOFF_TOP_SPEF    = $(HANDOFF_TOP_FINAL)/qce_top.spef

TOP_VIEW_LOGS      = $(TOP_VIEWS_DIR)/logs
TOP_VIEW_CORNERS   = ss tt ff
STANDALONE_SDC_DIR = $(BUILD_DIR)/handoff-sdc
VIEW_CHECKS        = $(BUILD_DIR)/top-views-check

# The routed build: top-final gives the top's database,
# netlist and SPEF, slice-final the slice's netlist and SPEF,
# slice-views-final its views
TOP_ROUTED       = $(HANDOFF_TOP_FINAL)/qce_top.gds
SLICE_ROUTED     = $(SLICE_FINAL)/qce_slice.v $(SLICE)/final/timing.rpt
SLICE_VIEW_FILES = $(SLICE_VIEWS)/qce_slice.lef $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEWS)/qce_slice_$(corner).lib)

TYPICAL_CELL_LIBS = $(foreach vt,R L SL,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                      $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_*.lib*))))
cell_libs = $(if $(filter ss,$(1)),$(SLOW_CELL_LIBS),$(if $(filter tt,$(1)),$(TYPICAL_CELL_LIBS),$(FAST_LIBS)))

# Both levels as netlists: cells, memories and the PLL of one corner
flat_libs = $(call cell_libs,$(1)) $(MEMORY_LIBS) $(TOP_PLL_VIEWS)/qce_pll_$(1).lib

# The top as sign-off reads it: slices and PLL by their Liberty
signoff_libs = $(call cell_libs,$(1)) $(SLICE_VIEWS)/qce_slice_$(1).lib $(TOP_PLL_VIEWS)/qce_pll_$(1).lib

FLAT_NETLISTS = MODEL_TOP_NETLIST=$(HANDOFF_TOP_NETLIST) MODEL_SLICE_NETLIST=$(SLICE_FINAL_NETLIST) \
  MODEL_TOP_SPEF=$(HANDOFF_TOP_SPEF) MODEL_SLICE_SPEF=$(SLICE_SPEF_SLOW)

# ============================================================================
# Abstract and timing models of the top
# ============================================================================

TOP_LEF    = $(TOP_VIEWS_DIR)/qce_top.lef
TOP_MODELS = $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS_DIR)/qce_top_$(corner).lib)

.PHONY: top-views
top-views: $(TOP_LEF) $(TOP_MODELS)

# The router's abstract, with the supply pins moved from the grid's edge
# stubs to the bumps' feed points, which the floorplan's bump script lists
$(TOP_LEF): $(TOP_ROUTED) $(SLICE_VIEW_FILES) $(COMMON_FLOW)/top_views_lef.tcl
	@mkdir -p $(TOP_VIEW_LOGS)
	VIEW_DB=$(HANDOFF_TOP_DB) VIEW_SUPPLY_POINTS=$(TOP_REPORTS)/power_sources.toml VIEW_OUT=$@.part \
	  $(PIN_CPUS) $(LAYPNR) -exit -no_splash $(COMMON_FLOW)/top_views_lef.tcl > $(TOP_VIEW_LOGS)/lef.log 2>&1 \
	  || { tail -20 $(TOP_VIEW_LOGS)/lef.log; rm -f $@.part; exit 1; }
	@grep '^VIEW' $(TOP_VIEW_LOGS)/lef.log
	mv $@.part $@

# The models are written without the driving cells, which would be counted
# into every arc
$(TOP_VIEWS_DIR)/qce_top.views.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# One session a corner, side by side: with several corners loaded, the fast
# model would get the slow corner's clock-to-output
$(TOP_MODELS) &: $(TOP_ROUTED) $(SLICE_ROUTED) $(SLICE_VIEW_FILES) $(TOP_VIEWS_DIR)/qce_top.views.sdc \
                 $(PROJECT_DIR)/scripts/top_views_model.tcl
	@mkdir -p $(TOP_VIEW_LOGS)
	@$(foreach corner,$(TOP_VIEW_CORNERS), \
	  $(PIN_CPUS) env VIEW_CORNER=$(corner) VIEW_LIBS="$(call flat_libs,$(corner))" \
	    VIEW_TOP_NETLIST=$(HANDOFF_TOP_NETLIST) VIEW_SLICE_NETLIST=$(SLICE_FINAL_NETLIST) \
	    VIEW_TOP_SPEF=$(HANDOFF_TOP_SPEF) VIEW_SLICE_SPEF=$(SLICE_SPEF_SLOW) \
	    VIEW_SDC=$(TOP_VIEWS_DIR)/qce_top.views.sdc VIEW_OUT=$(TOP_VIEWS_DIR)/qce_top_$(corner).lib.part \
	    $(STA) -no_init -exit $(PROJECT_DIR)/scripts/top_views_model.tcl > $(TOP_VIEW_LOGS)/model_$(corner).log 2>&1 &) \
	  wait
	@status=0; for corner in $(TOP_VIEW_CORNERS); do \
	  grep -h '^VIEW' $(TOP_VIEW_LOGS)/model_$$corner.log; \
	  grep -q "^VIEW qce_top_$$corner written" $(TOP_VIEW_LOGS)/model_$$corner.log || status=1; \
	done; \
	if [ $$status = 0 ]; then \
	  for corner in $(TOP_VIEW_CORNERS); do mv $(TOP_VIEWS_DIR)/qce_top_$$corner.lib.part $(TOP_VIEWS_DIR)/qce_top_$$corner.lib; done; \
	else rm -f $(TOP_VIEWS_DIR)/*.lib.part; echo "VIEW a model was not written"; fi; exit $$status

# ============================================================================
# Models against flat timing
# ============================================================================

# Named arcs of the apb_ and ref_clk ports, flat and on each model; an arc
# passes within 25 ps or 3% of the flat figure
MODEL_TOLERANCE_PS  ?= 25
MODEL_TOLERANCE_PCT ?= 3
MODEL_CHECKS = $(VIEW_CHECKS)/model
FLAT_FIGURES = $(foreach corner,$(TOP_VIEW_CORNERS),$(MODEL_CHECKS)/flat.$(corner).arcs)
TOP_FRAME    = $(VIEW_CHECKS)/qce_top_frame.v

$(TOP_FRAME): $(TOP_VIEWS_DIR)/qce_top_ss.lib $(PROJECT_DIR)/scripts/top_views_wrapper.py
	@mkdir -p $(@D)
	$(PYTHON) $(PROJECT_DIR)/scripts/top_views_wrapper.py $< --cell qce_top --module qce_top_frame --out $@

$(FLAT_FIGURES) &: $(TOP_ROUTED) $(SLICE_ROUTED) $(PROJECT_DIR)/scripts/top_views_compare.tcl
	@mkdir -p $(MODEL_CHECKS)
	@$(foreach corner,$(TOP_VIEW_CORNERS), \
	  $(PIN_CPUS) env MODEL_SIDE=flat MODEL_CORNER=$(corner) MODEL_LIBS="$(call flat_libs,$(corner))" \
	    $(FLAT_NETLISTS) MODEL_FIGURES=$(MODEL_CHECKS)/flat.$(corner).arcs.part \
	    $(STA) -no_init -exit $(PROJECT_DIR)/scripts/top_views_compare.tcl > $(MODEL_CHECKS)/flat.$(corner).log 2>&1 &) \
	  wait
	@status=0; for corner in $(TOP_VIEW_CORNERS); do \
	  grep -q "^MODEL flat $$corner" $(MODEL_CHECKS)/flat.$$corner.log || { echo "MODEL flat $$corner did not finish"; status=1; }; \
	done; \
	if [ $$status = 0 ]; then \
	  for corner in $(TOP_VIEW_CORNERS); do mv $(MODEL_CHECKS)/flat.$$corner.arcs.part $(MODEL_CHECKS)/flat.$$corner.arcs; done; \
	else rm -f $(MODEL_CHECKS)/*.part; fi; exit $$status

# $(call model_compare,CORNER,MODEL,FIGURES,LOG)
model_compare = env MODEL_SIDE=model MODEL_CORNER=$(1) MODEL_LIBS="$(call cell_libs,$(1))" \
  MODEL_LIBERTY=$(2) MODEL_FRAME=$(TOP_FRAME) MODEL_FIGURES=$(3) \
  MODEL_TOLERANCE_PS=$(MODEL_TOLERANCE_PS) MODEL_TOLERANCE_PCT=$(MODEL_TOLERANCE_PCT) \
  $(STA) -no_init -exit $(PROJECT_DIR)/scripts/top_views_compare.tcl > $(4) 2>&1

.PHONY: top-model-check top-model-check-bad
top-model-check: $(TOP_MODELS) $(FLAT_FIGURES) $(TOP_FRAME)
	@status=0; for corner in $(TOP_VIEW_CORNERS); do \
	  case $$corner in ss) libs="$(call cell_libs,ss)";; tt) libs="$(call cell_libs,tt)";; *) libs="$(call cell_libs,ff)";; esac; \
	  $(PIN_CPUS) env MODEL_SIDE=model MODEL_CORNER=$$corner MODEL_LIBS="$$libs" \
	    MODEL_LIBERTY=$(TOP_VIEWS_DIR)/qce_top_$$corner.lib MODEL_FRAME=$(TOP_FRAME) \
	    MODEL_FIGURES=$(MODEL_CHECKS)/flat.$$corner.arcs \
	    MODEL_TOLERANCE_PS=$(MODEL_TOLERANCE_PS) MODEL_TOLERANCE_PCT=$(MODEL_TOLERANCE_PCT) \
	    $(STA) -no_init -exit $(PROJECT_DIR)/scripts/top_views_compare.tcl > $(MODEL_CHECKS)/model.$$corner.log 2>&1 || status=1; \
	  grep -h '^MODEL' $(MODEL_CHECKS)/model.$$corner.log; \
	  grep -q "^MODEL $$corner .* pass$$" $(MODEL_CHECKS)/model.$$corner.log || status=1; \
	done; exit $$status

# The slow model with the clock-to-output of apb_pready 20% longer must fail
top-model-check-bad: $(TOP_MODELS) $(FLAT_FIGURES) $(TOP_FRAME)
	@mkdir -p $(VIEW_CHECKS)/model-bad
	$(PYTHON) $(PROJECT_DIR)/scripts/top_views_bad_model.py $(TOP_VIEWS_DIR)/qce_top_ss.lib \
	  --pin apb_pready --scale 1.2 --out $(VIEW_CHECKS)/model-bad/qce_top_ss.lib
	! $(PIN_CPUS) $(call model_compare,ss,$(VIEW_CHECKS)/model-bad/qce_top_ss.lib,$(MODEL_CHECKS)/flat.ss.arcs,$(VIEW_CHECKS)/model-bad/model.ss.log)
	@grep -h '^MODEL.*FAIL' $(VIEW_CHECKS)/model-bad/model.ss.log
	@grep -q '^MODEL ss output_late  apb_pready .*FAIL' $(VIEW_CHECKS)/model-bad/model.ss.log

# ============================================================================
# Stand-alone constraints
# ============================================================================

# The committed constraints take their port budgets from a helper of the
# sign-off installation. Each level and mode is read on its routed layout,
# the top as sign-off reads it at the slow and fast corners and the slice
# at the slow corner, and the constraints are copied with the helper's
# results in place (scripts/handoff_sdc.tcl).
SDC_LEVELS      = qce_top qce_slice
SDC_MODES       = func shift
STANDALONE_SDCS = $(foreach level,$(SDC_LEVELS),$(foreach mode,$(SDC_MODES),$(STANDALONE_SDC_DIR)/$(level).$(mode).sdc))
SDC_COMMITTED   = $(foreach level,$(SDC_LEVELS),$(foreach mode,$(SDC_MODES),$(PROJECT_DIR)/constraints/$(level).$(mode).sdc))
SDC_MEASURED    = $(STANDALONE_SDC_DIR)/measured
SDC_RUNS        = $(foreach mode,$(SDC_MODES),qce_top:$(mode):ss qce_top:$(mode):ff qce_slice:$(mode):ss)
SDC_FIGURES     = $(foreach run,$(SDC_RUNS),$(SDC_MEASURED)/$(subst :,.,$(run)).tcl)

# $(call measure_env,LEVEL,MODE,CORNER)
measure_env = HANDOFF_STEP=measure HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(3) \
  HANDOFF_SDC=$(PROJECT_DIR)/constraints/$(1).$(2).sdc \
  HANDOFF_OUT=$(SDC_MEASURED)/$(1).$(2).$(3).tcl.part \
  $(if $(filter qce_top,$(1)), \
    HANDOFF_LIBS="$(call signoff_libs,$(3))" HANDOFF_NETLISTS=$(HANDOFF_TOP_NETLIST) HANDOFF_SPEF=$(HANDOFF_TOP_SPEF), \
    HANDOFF_LIBS="$(call cell_libs,$(3)) $(MEMORY_LIBS)" HANDOFF_NETLISTS=$(SLICE_FINAL_NETLIST) HANDOFF_SPEF=$(SLICE_SPEF_SLOW))

$(SDC_FIGURES) &: $(TOP_ROUTED) $(SLICE_ROUTED) $(SLICE_VIEW_FILES) $(SDC_COMMITTED) \
                  $(PROJECT_DIR)/scripts/handoff_sdc.tcl
	@mkdir -p $(SDC_MEASURED)
	@$(foreach run,$(SDC_RUNS), \
	  $(PIN_CPUS) env $(call measure_env,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(word 3,$(subst :, ,$(run)))) \
	    $(STA) -no_init -exit $(PROJECT_DIR)/scripts/handoff_sdc.tcl \
	    > $(SDC_MEASURED)/$(subst :,.,$(run)).log 2>&1 &) \
	  wait
	@status=0; for run in $(subst :,.,$(SDC_RUNS)); do \
	  grep -h '^HANDOFF' $(SDC_MEASURED)/$$run.log; \
	  [ -s $(SDC_MEASURED)/$$run.tcl.part ] || { echo "HANDOFF $$run was not measured"; status=1; }; \
	done; \
	if [ $$status = 0 ]; then \
	  for run in $(subst :,.,$(SDC_RUNS)); do mv $(SDC_MEASURED)/$$run.tcl.part $(SDC_MEASURED)/$$run.tcl; done; \
	else rm -f $(SDC_MEASURED)/*.part; fi; exit $$status

$(STANDALONE_SDC_DIR)/qce_top.%.sdc: $(SDC_FIGURES)
	HANDOFF_STEP=write HANDOFF_LEVEL=qce_top HANDOFF_SDC=$(PROJECT_DIR)/constraints/qce_top.$*.sdc \
	  HANDOFF_SLOW=$(SDC_MEASURED)/qce_top.$*.ss.tcl HANDOFF_FAST=$(SDC_MEASURED)/qce_top.$*.ff.tcl \
	  HANDOFF_ORIGIN="assembly (top netlist and SPEF, slice and PLL Liberty)" HANDOFF_OUT=$@ \
	  tclsh $(PROJECT_DIR)/scripts/handoff_sdc.tcl

$(STANDALONE_SDC_DIR)/qce_slice.%.sdc: $(SDC_FIGURES)
	HANDOFF_STEP=write HANDOFF_LEVEL=qce_slice HANDOFF_SDC=$(PROJECT_DIR)/constraints/qce_slice.$*.sdc \
	  HANDOFF_SLOW=$(SDC_MEASURED)/qce_slice.$*.ss.tcl \
	  HANDOFF_ORIGIN="slice (netlist and SPEF)" HANDOFF_OUT=$@ \
	  tclsh $(PROJECT_DIR)/scripts/handoff_sdc.tcl

.PHONY: handoff-sdc
handoff-sdc: $(STANDALONE_SDCS)

# ----------------------------------------------------------------------------
# Reading the constraints on the hand-off views alone
# ----------------------------------------------------------------------------

# The top's constraints are read on its slow model and the kit's cells,
# which give the driving cell; the slice's on its netlist and libraries
SDC_CHECKS = $(VIEW_CHECKS)/sdc

# $(call sdc_check,FILE,LOG)
sdc_check = env CHECK_SDC=$(1) \
  $(if $(filter qce_top.%,$(notdir $(1))), \
    CHECK_LIBS="$(SLOW_CELL_LIBS) $(TOP_VIEWS_DIR)/qce_top_ss.lib" CHECK_NETLISTS=$(TOP_FRAME) CHECK_DESIGN=qce_top_frame, \
    CHECK_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS)" CHECK_NETLISTS=$(SLICE_FINAL_NETLIST) CHECK_DESIGN=qce_slice) \
  $(STA) -no_init -exit $(PROJECT_DIR)/scripts/handoff_sdc_check.tcl > $(2) 2>&1

.PHONY: handoff-sdc-check handoff-sdc-check-bad
handoff-sdc-check: $(STANDALONE_SDCS) $(TOP_MODELS) $(TOP_FRAME) $(SLICE_ROUTED)
	@mkdir -p $(SDC_CHECKS)
	@status=0; $(foreach sdc,$(STANDALONE_SDCS), \
	  $(PIN_CPUS) $(call sdc_check,$(sdc),$(SDC_CHECKS)/$(notdir $(sdc)).log) || status=1; \
	  grep -h '^SDC' $(SDC_CHECKS)/$(notdir $(sdc)).log || { echo "SDC $(notdir $(sdc)) did not finish"; status=1; };) \
	exit $$status

# The top's functional constraints with their inner lock exception put
# back must fail
handoff-sdc-check-bad: $(STANDALONE_SDC_DIR)/qce_top.func.sdc $(TOP_MODELS) $(TOP_FRAME)
	@mkdir -p $(VIEW_CHECKS)/sdc-bad
	{ cat $<; grep 'get_pins u_pll/lock' $(PROJECT_DIR)/constraints/qce_top.func.sdc; } \
	  > $(VIEW_CHECKS)/sdc-bad/qce_top.func.sdc
	! $(PIN_CPUS) $(call sdc_check,$(VIEW_CHECKS)/sdc-bad/qce_top.func.sdc,$(VIEW_CHECKS)/sdc-bad/check.log)
	@grep -h '^SDC' $(VIEW_CHECKS)/sdc-bad/check.log
