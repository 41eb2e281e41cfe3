# ============================================================================
# flow.mk -- synthesis, layout and equivalence tool calls
# ============================================================================

PROJECT_DIR  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR    ?= $(PROJECT_DIR)/build
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 8

GATESYN      ?= gatesyn
LAYPNR       ?= /usr/local/bin/laypnr
EQCHECK      ?= eqcheck
OPENROAD     ?= $(shell command -v openroad)
SIGNOFF      ?= signoff
PYTHON       ?= python3

# Every run keeps to the same cores, so that it repeats
PIN_CPUS     ?= taskset -c 0-$(shell expr $(THREADS) - 1)

SLOW_LIBS = $(foreach vt,R L SL,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
              $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))))
TYPICAL_LIBS = $(foreach vt,R L SL,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
              $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_*.lib*))))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on a file of checksums of its inputs, which is rewritten
# only when a checksum changes. A new checkout or a touched file then redoes
# nothing, while a changed source, constraint, setting or script redoes its
# stage and every stage after it. Project paths are written relative to the
# project, so the stamps hold in any checkout folder.
.PHONY: FORCE
FORCE:

# Speed grade in MHz. It reaches the constraints as QCE_SPEED_GRADE and
# the top's synthesis as the parameter SPEED_GRADE, and every stamp holds it.
SPEED_GRADE ?= 800
ifeq ($(filter 800 900,$(SPEED_GRADE)),)
$(error SPEED_GRADE is $(SPEED_GRADE), and the grades are 800 and 900)
endif
export QCE_SPEED_GRADE := $(SPEED_GRADE)
GRADE_SUFFIX ?= $(if $(filter 900,$(SPEED_GRADE)),_g900)

# $(call write_checksums,FILES,SETTINGS) also records settings that the
# make include itself passes to the stage.
define write_checksums
@mkdir -p $(@D)
@cd $(PROJECT_DIR) && { sha256sum $(patsubst $(PROJECT_DIR)/%,%,$(1)); echo 'settings: $(2) grade $(SPEED_GRADE)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# A result that comes out unchanged keeps its date
copy_if_changed = cmp -s $(1) $(2) || cp $(1) $(2)

# ============================================================================
# Slice
# ============================================================================

SLICE         = $(BUILD_DIR)/qce_slice
SLICE_STAMPS  = $(SLICE)/stamps
SLICE_FINAL   = $(SLICE)/final
SLICE_VIEWS   = $(SLICE)/views
SLICE_SOURCES = $(PROJECT_DIR)/rtl/qce_pkg.sv \
                $(wildcard $(PROJECT_DIR)/rtl/common/*.sv) \
                $(wildcard $(PROJECT_DIR)/rtl/slice/*.sv)
SLICE_SDC    ?= $(PROJECT_DIR)/constraints/qce_slice.func.sdc
SLICE_FLOW    = $(PROJECT_DIR)/flow/qce_slice
COMMON_FLOW   = $(PROJECT_DIR)/flow/common
SLICE_CONFIG  = $(SLICE_FLOW)/config.mk
SLICE_FLOW_SDC = $(SLICE_FLOW)/qce_slice.flow.sdc
SLICE_MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
SLICE_NETLIST = $(SLICE)/synth/qce_slice.v

# ORFS folders below the slice's build folder
SLICE_WORK    = $(SLICE)/orfs
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/qce_slice/base
SLICE_REPORTS = $(SLICE_WORK)/reports/asap7/qce_slice/base
SLICE_LOGS    = $(SLICE_WORK)/logs/asap7/qce_slice/base

# Inputs of each stage
SLICE_synth_INPUTS       = $(SLICE_SOURCES) $(SLICE_SDC) $(PROJECT_DIR)/tools/synth.tcl $(SLICE_MEMORY_LIBS)
SLICE_constraints_INPUTS = $(SLICE_FLOW_SDC) $(SLICE_SDC)
SLICE_floorplan_INPUTS   = $(SLICE_CONFIG) $(SLICE_FLOW)/macros.tcl $(SLICE_FLOW)/pdn.tcl \
                           $(addprefix $(COMMON_FLOW)/,tapcell.tcl scan_swap.tcl wire_rc.tcl)
SLICE_place_INPUTS       = $(SLICE_CONFIG) $(SLICE_FLOW)/pins.tcl \
                           $(addprefix $(COMMON_FLOW)/,scan_stitch.tcl spares.tcl)
SLICE_cts_INPUTS         = $(SLICE_CONFIG) $(addprefix $(COMMON_FLOW)/,cts_pre.tcl cts_post.tcl) \
                           $(addprefix $(PROJECT_DIR)/flow/qce_slice/,pre_cts.tcl port_ties.tcl)
SLICE_grt_INPUTS         = $(SLICE_CONFIG) $(COMMON_FLOW)/grt_judge.tcl
SLICE_route_INPUTS       = $(SLICE_CONFIG)
SLICE_eco_INPUTS         = $(SLICE_CONFIG) $(COMMON_FLOW)/eco_power.tcl $(SLICE_FLOW_SDC) $(SLICE_SDC)
SLICE_finish_INPUTS      = $(SLICE_CONFIG)
SLICE_views_INPUTS       = $(SLICE_SDC) $(SLICE_FLOW_SDC) $(COMMON_FLOW)/write_views.tcl
SLICE_reports_INPUTS     = $(addprefix $(COMMON_FLOW)/,report_place.tcl report_stage.tcl picture.tcl)

SLICE_cts_SETTINGS       = $(SLICE_CTS_TOOL_ARGS)

$(SLICE_STAMPS)/%.sha256: FORCE
	$(call write_checksums,$(SLICE_$*_INPUTS),$(SLICE_$*_SETTINGS))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: slice-synth
slice-synth: $(SLICE_NETLIST)

$(SLICE_NETLIST): $(SLICE_STAMPS)/synth.sha256
	@mkdir -p $(SLICE)/synth
	cd $(PROJECT_DIR) && \
	  SYNTH_TOP=qce_slice \
	  SYNTH_SOURCES="$(SLICE_SOURCES)" \
	  SYNTH_SDC="$(SLICE_SDC)" \
	  SYNTH_OUT=$(SLICE)/synth \
	  SYNTH_MACRO_LIBS="$(SLICE_MEMORY_LIBS)" \
	  SYNTH_RESETS=rst_n \
	  SYNTH_THREADS=$(THREADS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PIN_CPUS) $(GATESYN) --run-record $(SLICE)/synth/run.json \
	    tools/synth.tcl > $(SLICE)/synth/synth.log 2>&1 \
	  || { tail -20 $(SLICE)/synth/synth.log; exit 1; }
	@grep 'FLOW-040' $(SLICE)/synth/synth.log

# ----------------------------------------------------------------------------
# Layout through the stock flow
# ----------------------------------------------------------------------------

# The netlist is handed in as the flow's synthesis result. Each stage below
# is started by its do- target, which runs unconditionally: whether a stage
# is due is decided here, by the stamps and the previous stage's database.
#
# laypnr's tree builder spends skew on timing unless -max_skew bounds it,
# and aims its slew by -max_slew (both in ps); the configuration adds these
# through CTS_TOOL_ARGS.
SLICE_CTS_TOOL_ARGS = -max_slew 45 -max_skew 25

SLICE_ORFS = $(PIN_CPUS) $(MAKE) --no-print-directory -C $(SLICE) \
  -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_CONFIG) \
  WORK_HOME=$(SLICE_WORK) \
  PROJECT_DIR=$(PROJECT_DIR) \
  BUILD_DIR=$(BUILD_DIR) \
  OPENROAD_EXE=$(LAYPNR) \
  CTS_TOOL_ARGS="$(SLICE_CTS_TOOL_ARGS)" \
  NUM_CORES=$(THREADS)

# The layout runs on its own constraints, which leave the scan enable free
# (flow/qce_slice/qce_slice.flow.sdc)
$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST)
	@mkdir -p $(@D)
	@$(call copy_if_changed,$<,$@)

$(SLICE_RESULTS)/1_2_yosys.sdc: $(SLICE_STAMPS)/constraints.sha256
	@mkdir -p $(@D)
	cp $(SLICE_FLOW_SDC) $@

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_ORFS) do-1_synth

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(SLICE_STAMPS)/floorplan.sha256
	$(SLICE_ORFS) do-floorplan

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_STAMPS)/place.sha256
	$(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(SLICE_STAMPS)/cts.sha256
	$(SLICE_ORFS) do-cts

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb $(SLICE_STAMPS)/grt.sha256
	$(SLICE_ORFS) do-5_1_grt

# Detailed routing starts only where global routing left no overflow and
# timing nearly met (flow/common/grt_judge.tcl)
$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_STAMPS)/route.sha256
	@grep -q '^verdict route' $(SLICE_REPORTS)/grt_judgement.rpt \
	  || { cat $(SLICE_REPORTS)/grt_judgement.rpt; echo "Global route not ready for detailed routing"; exit 1; }
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Power recovery and last timing repairs on the routed slice
# (flow/common/eco_power.tcl). The session adds a typical corner, at which
# power is reported. It starts from 5_route.odb, which it leaves as it is,
# and writes 5_4_eco.odb with fillers and supplies connected.
SLICE_ECO_SESSION = CORNERS="slow fast typ" \
  TYP_LIB_FILES="$(TYPICAL_LIBS) $(SLICE_MEMORY_LIBS)" \
  ECO_SDC=$(SLICE_FLOW_SDC) ECO_REPORTS=$(SLICE_REPORTS)/eco

$(SLICE_RESULTS)/5_4_eco.odb: $(SLICE_RESULTS)/5_route.odb $(SLICE_STAMPS)/eco.sha256
	rm -f $@
	$(SLICE_ORFS) run RUN_SCRIPT=$(COMMON_FLOW)/eco_power.tcl RUN_LOG_NAME_STEM=5_4_eco $(SLICE_ECO_SESSION)
	@cat $(SLICE_REPORTS)/eco/eco_summary.rpt

# The ECO's database takes the place of the metal fill step, which the
# configuration leaves off (USE_FILL), so the final stage reads it. The
# final report writes the DEF before extraction, so a failure after it must
# not leave a DEF that looks current.
$(SLICE_RESULTS)/6_final.def: $(SLICE_RESULTS)/5_4_eco.odb $(SLICE_STAMPS)/finish.sha256
	cp $(SLICE_RESULTS)/5_4_eco.odb $(SLICE_RESULTS)/6_1_fill.odb
	$(SLICE_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds || { rm -f $@; exit 1; }

$(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/6_final.def

# Results named in the sign-off configuration
$(addprefix $(SLICE_FINAL)/qce_slice.,def gds v): $(SLICE_FINAL)/qce_slice.%: $(SLICE_RESULTS)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# Each stage keeps its database. make slice-clean-from STAGE=4_cts makes
# that stage and all after it run again.
SLICE_STAGES = 1_synth 2_floorplan 3_3_place_gp 3_place 4_cts 5_1_grt 5_route 5_4_eco 6_final

.PHONY: slice-clean-from
slice-clean-from:
	@test -n "$(STAGE)" || { echo "STAGE is not set"; exit 1; }
	@found=0; for stage in $(SLICE_STAGES); do \
	  if [ $$stage = $(STAGE) ]; then found=1; fi; \
	  if [ $$found = 1 ]; then rm -fv $(SLICE_RESULTS)/$$stage.odb $(SLICE_RESULTS)/$$stage.def; fi; \
	done; test $$found = 1

.PHONY: slice-floorplan slice-place slice-cts slice-grt slice-route slice-eco slice-final
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place: $(SLICE_RESULTS)/3_place.odb $(SLICE)/place/qce_slice.def $(SLICE)/place/qce_slice.png
slice-cts: $(SLICE_RESULTS)/4_cts.odb $(SLICE)/cts/timing.rpt
slice-grt: $(SLICE_RESULTS)/5_1_grt.odb $(SLICE)/grt/timing.rpt
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-eco: $(SLICE_RESULTS)/5_4_eco.odb
slice-final: $(addprefix $(SLICE_FINAL)/qce_slice.,def gds v) $(SLICE)/final/timing.rpt

# ----------------------------------------------------------------------------
# Reports and pictures of the stages
# ----------------------------------------------------------------------------

# DEF and netlist of the floorplan (scan flops in) and of the placed slice,
# and setup at the slow corner on estimated wires
.PHONY: slice-views
slice-views: $(SLICE)/place/qce_slice.def

$(SLICE)/place/qce_slice.def: $(SLICE_RESULTS)/3_place.odb $(SLICE_STAMPS)/reports.sha256
	$(SLICE_ORFS) run RUN_SCRIPT=$(COMMON_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=2_views \
	  REPORT_STAGE=2_floorplan REPORT_SDC=2_floorplan.sdc REPORT_OUT=$(SLICE)/place \
	  REPORT_NAME=qce_slice.floorplan REPORT_TIMING=0
	$(SLICE_ORFS) run RUN_SCRIPT=$(COMMON_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=3_views \
	  REPORT_STAGE=3_place REPORT_SDC=3_place.sdc REPORT_OUT=$(SLICE)/place \
	  REPORT_NAME=qce_slice REPORT_TIMING=1
	@cat $(SLICE)/place/setup_wns.rpt $(SLICE)/place/setup_tns.rpt

# Setup, hold and the clock tree at both corners after the tree, after
# global routing (estimated wires) and after routing (extracted wires)
$(SLICE)/cts/timing.rpt: $(SLICE_RESULTS)/4_cts.odb $(SLICE_STAMPS)/reports.sha256
	$(SLICE_ORFS) run RUN_SCRIPT=$(COMMON_FLOW)/report_stage.tcl RUN_LOG_NAME_STEM=4_timing \
	  REPORT_STAGE=4_cts REPORT_OUT=$(SLICE)/cts REPORT_WIRES=placement
	@cat $@

$(SLICE)/grt/timing.rpt: $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_STAMPS)/reports.sha256
	$(SLICE_ORFS) run RUN_SCRIPT=$(COMMON_FLOW)/report_stage.tcl RUN_LOG_NAME_STEM=5_timing \
	  REPORT_STAGE=5_1_grt REPORT_OUT=$(SLICE)/grt REPORT_WIRES=global_routing
	@cat $@

# The extracted stage also leaves its SPEF. The kit has one set of
# extraction rules, so the slow and fast corners name the same file.
$(SLICE)/final/timing.rpt: $(SLICE_RESULTS)/6_final.def $(SLICE_STAMPS)/reports.sha256
	$(SLICE_ORFS) run RUN_SCRIPT=$(COMMON_FLOW)/report_stage.tcl RUN_LOG_NAME_STEM=6_timing \
	  REPORT_STAGE=6_final REPORT_OUT=$(SLICE)/final REPORT_WIRES=extracted
	cd $(SLICE)/final && ln -sf qce_slice.spef qce_slice.slow.spef && ln -sf qce_slice.spef qce_slice.fast.spef
	@cat $@

# The layout tool draws no pictures: OpenROAD draws one from the DEF
# Worst setup path of every endpoint at a saved stage (STAGE, default the
# global route), for the path classes of scripts/path_classes.py
.PHONY: slice-endpoints
slice-endpoints:
	@mkdir -p $(SLICE)/endpoints
	$(SLICE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/endpoint_slacks.tcl RUN_LOG_NAME_STEM=$(or $(STAGE),5_1_grt)_endpoints \
	  REPORT_STAGE=$(or $(STAGE),5_1_grt) REPORT_SDC=$(SLICE_SDC) \
	  REPORT_SPEF=$(if $(filter 6_final,$(STAGE)),$(SLICE_FINAL)/qce_slice.slow.spef) \
	  REPORT_OUT=$(SLICE)/endpoints/$(or $(STAGE),5_1_grt).txt > $(SLICE)/endpoints/$(or $(STAGE),5_1_grt).log 2>&1 \
	  || { tail -20 $(SLICE)/endpoints/$(or $(STAGE),5_1_grt).log; exit 1; }
	@grep '^ENDPOINTS' $(SLICE)/endpoints/$(or $(STAGE),5_1_grt).log

.PHONY: slice-picture slice-picture-final
slice-picture: $(SLICE)/place/qce_slice.png
slice-picture-final: $(SLICE)/final/qce_slice.png

# It is drawn at twice the size and reduced to 800 pixels and 32 colours,
# which keeps it near 100 kB.
$(SLICE)/%/qce_slice.png: $(SLICE)/%/qce_slice.def $(SLICE_STAMPS)/reports.sha256
	QT_QPA_PLATFORM=offscreen $(SLICE_ORFS) run OPENROAD_EXE=$(OPENROAD) \
	  RUN_SCRIPT=$(COMMON_FLOW)/picture.tcl RUN_LOG_NAME_STEM=picture_$* \
	  PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_WIDTH=1600 PICTURE_LAYERS="M4 M5 M6"
	magick $@ -resize 800x -colors 32 $@
	@ls -l $@

# ----------------------------------------------------------------------------
# Hold buffers traced to their endpoints and clock branches
# ----------------------------------------------------------------------------

# Any stage's database can be traced; the routed one is read with its SPEF.
# HOLD_TRACE_MIN_BUFFERS is the fewest hold buffers that the layout must hold.
HOLD_TRACE_STAGE       ?= 6_final
HOLD_TRACE_RESULTS     ?= $(SLICE_RESULTS)
HOLD_TRACE_DB          ?= $(HOLD_TRACE_RESULTS)/$(HOLD_TRACE_STAGE).odb
HOLD_TRACE_SDC         ?= $(HOLD_TRACE_RESULTS)/$(HOLD_TRACE_STAGE).sdc
HOLD_TRACE_SPEF        ?= $(if $(filter 6_final,$(HOLD_TRACE_STAGE)),$(HOLD_TRACE_RESULTS)/6_final.spef)
HOLD_TRACE_OUT         ?= $(SLICE)/hold_trace
HOLD_TRACE_MIN_BUFFERS ?= 1

# $(call hold_trace,ORFS,SESSION,DB,SDC,SPEF,OUT,MIN_BUFFERS): the trace of a
# database in one session of the layout tool, then its tables
define hold_trace
	@mkdir -p $(6)
	@rm -f $(6)/summary.tsv
	$(1) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/hold_trace.tcl RUN_LOG_NAME_STEM=hold_trace $(2) \
	  TRACE_DB=$(3) TRACE_SDC=$(4) TRACE_SPEF=$(5) TRACE_OUT=$(6) > $(6).log 2>&1 \
	  || { grep -E '^\[(ERROR|WARNING FLW)|^Error' $(6).log; exit 1; }
	$(PYTHON) $(PROJECT_DIR)/scripts/hold_trace.py $(6) --min-buffers $(7) \
	  > $(6)/tables.txt; status=$$?; cat $(6)/tables.txt; exit $$status
endef

.PHONY: slice-hold-trace
slice-hold-trace:
	$(call hold_trace,$(SLICE_ORFS),CORNERS="slow fast typ" TYP_LIB_FILES="$(TYPICAL_LIBS) $(SLICE_MEMORY_LIBS)",$(HOLD_TRACE_DB),$(HOLD_TRACE_SDC),$(HOLD_TRACE_SPEF),$(HOLD_TRACE_OUT),$(HOLD_TRACE_MIN_BUFFERS))

# ----------------------------------------------------------------------------
# Views for the top: abstract and timing models
# ----------------------------------------------------------------------------

# Each corner's model is written in a session of its own, from constraints
# without the driving cell on the inputs, which would be counted into every
# arc. The views keep the scan enable free, so the model holds the shift arcs.
SLICE_VIEW_CORNERS = ss tt ff

$(SLICE_VIEWS)/qce_slice.views.sdc: $(SLICE_STAMPS)/views.sha256
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $(SLICE_SDC) > $@

$(SLICE_VIEWS)/qce_slice.lef: $(SLICE_RESULTS)/6_final.def $(SLICE_STAMPS)/views.sha256
	@mkdir -p $(@D)
	$(SLICE_ORFS) run RUN_SCRIPT=$(COMMON_FLOW)/write_views.tcl RUN_LOG_NAME_STEM=7_view_lef \
	  VIEW_STAGE=6_final VIEW_KIND=lef VIEW_OUT=$@

$(SLICE_VIEWS)/qce_slice_%.lib: $(SLICE_RESULTS)/6_final.def $(SLICE_VIEWS)/qce_slice.views.sdc
	$(SLICE_ORFS) run RUN_SCRIPT=$(COMMON_FLOW)/write_views.tcl RUN_LOG_NAME_STEM=7_view_$* \
	  VIEW_STAGE=6_final VIEW_KIND=liberty VIEW_CORNER=$* VIEW_OUT=$@ \
	  FUNC_SDC=$(SLICE_VIEWS)/qce_slice.views.sdc

.PHONY: slice-views-final slice-views-early
slice-views-final: $(SLICE_VIEWS)/qce_slice.lef $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEWS)/qce_slice_$(corner).lib)

# Abstract of the placed slice, for a first placement of the top; the routed
# slice's abstract replaces it
slice-views-early: $(SLICE_RESULTS)/3_place.odb
	@mkdir -p $(SLICE_VIEWS)
	$(SLICE_ORFS) run RUN_SCRIPT=$(COMMON_FLOW)/write_views.tcl RUN_LOG_NAME_STEM=3_view_lef \
	  VIEW_STAGE=3_place VIEW_KIND=lef VIEW_OUT=$(SLICE_VIEWS)/qce_slice.lef

# ----------------------------------------------------------------------------
# Checks of the placed slice
# ----------------------------------------------------------------------------

.PHONY: slice-check-floorplan slice-check-floorplan-bad slice-early
# Items listed in tb/pending print as open and do not fail the check
slice-check-floorplan: $(SLICE)/place/qce_slice.def
	$(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --config $(SLICE_CONFIG) \
	  --floorplan $(SLICE)/place/qce_slice.floorplan.def --def $(SLICE)/place/qce_slice.def \
	  --lef-dir $(PLATFORM_DIR)/lef --pending $(PROJECT_DIR)/tb/pending

# The check must fail on this case, and on a listed item that does not fail
slice-check-floorplan-bad: $(SLICE)/place/qce_slice.def
	! $(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --config $(SLICE_CONFIG) \
	  --floorplan $(PROJECT_DIR)/tests/cases/floorplan_bad/qce_slice.def \
	  --def $(PROJECT_DIR)/tests/cases/floorplan_bad/qce_slice.def --lef-dir $(PLATFORM_DIR)/lef
	@mkdir -p $(SLICE)/checks
	{ cat $(PROJECT_DIR)/tb/pending; echo "floorplan:qce_slice:channel_width listed but not a failing item"; } \
	  > $(SLICE)/checks/pending_bad
	! $(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --config $(SLICE_CONFIG) \
	  --floorplan $(SLICE)/place/qce_slice.floorplan.def --def $(SLICE)/place/qce_slice.def \
	  --lef-dir $(PLATFORM_DIR)/lef --pending $(SLICE)/checks/pending_bad

slice-early: $(SLICE)/place/qce_slice.def
	cd $(PROJECT_DIR) && $(SIGNOFF) run signoff/qce_slice$(GRADE_SUFFIX).toml -j $(THREADS) \
	  --early $(SLICE)/place/qce_slice.def --out $(SLICE)/signoff-early

# ----------------------------------------------------------------------------
# Spare cells of the routed slice
# ----------------------------------------------------------------------------

# Every register must have an unused spare inverter, NAND2 and NOR2 within
# SPARE_DISTANCE (Manhattan, um)
SLICE_SPARE_LIMIT_UM ?= $(shell sed -n 's/^export SPARE_DISTANCE *= *//p' $(SLICE_CONFIG))

.PHONY: slice-spares slice-spares-bad
slice-spares: $(SLICE_FINAL)/qce_slice.def
	$(PYTHON) $(PROJECT_DIR)/scripts/spare_distance.py --name qce_slice --limit $(SLICE_SPARE_LIMIT_UM) \
	  --def $(SLICE_FINAL)/qce_slice.def --lef-dir $(PLATFORM_DIR)/lef

# The same slice held to 10 um must fail on its inverters
slice-spares-bad: $(SLICE_FINAL)/qce_slice.def
	@out=$$($(PYTHON) $(PROJECT_DIR)/scripts/spare_distance.py --name qce_slice --limit 10 \
	  --def $(SLICE_FINAL)/qce_slice.def --lef-dir $(PLATFORM_DIR)/lef); status=$$?; \
	  echo "$$out"; [ $$status != 0 ] && echo "$$out" | grep -q '^qce_slice *inverter .* FAIL$$'

# ----------------------------------------------------------------------------
# Equivalence of a layout netlist with the RTL
# ----------------------------------------------------------------------------

# The netlist is taken after scan stitching. The scan enable is held at 0
# and the scan outputs are left out on both sides. The checker refuses paths
# through links, so it runs in the real folder with its inputs one below.
SLICE_EQ_NETLIST ?= $(SLICE)/place/qce_slice.v
SLICE_EQ         ?= $(SLICE)/eqcheck
SLICE_EQ_LIBS     = $(SLOW_LIBS) $(SLICE_MEMORY_LIBS)

.PHONY: slice-eqcheck
slice-eqcheck: $(SLICE_EQ_NETLIST)
	@rm -rf $(SLICE_EQ)
	@mkdir -p $(SLICE_EQ)/in $(SLICE_EQ)/out
	cd $(PROJECT_DIR) && $(GATESYN) ref --top qce_slice $(addprefix --lib ,$(SLICE_EQ_LIBS)) \
	  --remove-port scan_out -o $(SLICE_EQ)/in/ref.v --findings $(SLICE_EQ)/in/ref.findings \
	  $(SLICE_SOURCES) > $(SLICE_EQ)/out/ref.log 2>&1 || { tail $(SLICE_EQ)/out/ref.log; exit 1; }
	$(PYTHON) $(PROJECT_DIR)/tools/eqcheck/strip_ports.py $(SLICE_EQ_NETLIST) $(SLICE_EQ)/in/net.v scan_out
	@sed -e "s|@LIBERTY@|$(shell echo $(SLICE_EQ_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")|" \
	     -e "s|@HINTS@|$(shell readlink -f $(SLICE)/synth/stages)|" \
	     -e "s|@THREADS@|$(THREADS)|" \
	     $(PROJECT_DIR)/tools/eqcheck/slice.yaml > $(SLICE_EQ)/job.yaml
	cd $$(readlink -f $(SLICE_EQ)) && $(PIN_CPUS) $(EQCHECK) --config job.yaml > out/run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' out/run.log | tail -1; exit $$status

# ----------------------------------------------------------------------------
# Continuous integration: synthesis, layout through global placement, the
# checks of constraints, macros and supplies, and equivalence
# ----------------------------------------------------------------------------

$(SLICE)/ci/qce_slice_gp.v $(SLICE)/ci/qce_slice_gp.def &: $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_STAMPS)/reports.sha256
	$(SLICE_ORFS) run RUN_SCRIPT=$(COMMON_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=3_ci_views \
	  REPORT_STAGE=3_3_place_gp REPORT_SDC=2_floorplan.sdc REPORT_OUT=$(SLICE)/ci \
	  REPORT_NAME=qce_slice_gp REPORT_TIMING=0

.PHONY: slice-ci
slice-ci: $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE)/ci/qce_slice_gp.def
	$(SLICE_ORFS) run RUN_SCRIPT=$(COMMON_FLOW)/ci_checks.tcl RUN_LOG_NAME_STEM=3_ci_checks \
	  CHECK_STAGE=3_3_place_gp
	$(MAKE) -f $(PROJECT_DIR)/tools/flow.mk slice-eqcheck \
	  SLICE_EQ_NETLIST=$(SLICE)/ci/qce_slice_gp.v SLICE_EQ=$(SLICE)/ci/eqcheck

include $(PROJECT_DIR)/tools/netsim.mk
