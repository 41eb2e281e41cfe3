# ============================================================================
# flow_top.mk -- top-level layout stages and checks
# ============================================================================

PROJECT_DIR  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR    ?= $(PROJECT_DIR)/build
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 8
PIN_CPUS     ?= taskset -c 0-$(shell expr $(THREADS) - 1)
GATESYN      ?= gatesyn
LAYPNR       ?= /usr/local/bin/laypnr
OPENROAD     ?= $(shell command -v openroad)
STA          ?= $(shell command -v sta)
SIGNOFF      ?= signoff
PYTHON       ?= python3
SLICE        ?= $(BUILD_DIR)/qce_slice

TOP          = $(BUILD_DIR)/qce_top
TOP_CONFIG   = $(PROJECT_DIR)/flow/qce_top/config.mk
TOP_FLOW     = $(PROJECT_DIR)/flow/qce_top
COMMON_FLOW  = $(PROJECT_DIR)/flow/common
TOP_SDC     ?= $(PROJECT_DIR)/constraints/qce_top.func.sdc
TOP_WORK     = $(TOP)/orfs
TOP_RESULTS  = $(TOP_WORK)/results/asap7/qce_top/base
TOP_REPORTS  = $(TOP_WORK)/reports/asap7/qce_top/base
TOP_LOGS     = $(TOP_WORK)/logs/asap7/qce_top/base
TOP_STAMPS   = $(TOP)/stamps
TOP_FINAL    = $(TOP)/final
TOP_CHECKS   = $(TOP)/checks

# ----------------------------------------------------------------------------
# Views of the blocks
# ----------------------------------------------------------------------------

# The slice's views come from its own layout run, first from the placed and
# then from the routed slice. TOP_SLICE_VIEWS may point elsewhere while they
# are missing.
TOP_SLICE_VIEWS ?= $(SLICE)/views
TOP_PLL_VIEWS   ?= $(PROJECT_DIR)/views
TOP_SLICE_LEF    = $(TOP_SLICE_VIEWS)/qce_slice.lef
TOP_SLICE_SLOW   = $(TOP_SLICE_VIEWS)/qce_slice_ss.lib
TOP_SLICE_FAST   = $(TOP_SLICE_VIEWS)/qce_slice_ff.lib
TOP_PLL_LEF      = $(TOP_PLL_VIEWS)/qce_pll.lef
TOP_PLL_SLOW     = $(TOP_PLL_VIEWS)/qce_pll_ss.lib
TOP_PLL_FAST     = $(TOP_PLL_VIEWS)/qce_pll_ff.lib
TOP_SLICE_GDS   ?= $(wildcard $(SLICE)/final/qce_slice.gds)
TOP_VIEWS        = $(TOP_SLICE_LEF) $(TOP_SLICE_SLOW) $(TOP_SLICE_FAST) \
                   $(TOP_PLL_LEF) $(TOP_PLL_SLOW) $(TOP_PLL_FAST)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on a stamp that holds the checksums of its inputs and its
# settings. The stamp is rewritten only when these change, so a stage runs
# again on new content, never on a new date alone.
.PHONY: FORCE
FORCE:

define content_stamp
$(TOP_STAMPS)/$(1).sha1: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha1sum $(2); echo '$(3) grade $(SPEED_GRADE)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# ============================================================================
# Synthesis
# ============================================================================

TOP_SOURCES = $(PROJECT_DIR)/rtl/qce_pkg.sv \
              $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
              $(sort $(wildcard $(PROJECT_DIR)/rtl/slice/*.sv)) \
              $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)) \
              $(PROJECT_DIR)/views/qce_pll.sv
TOP_NETLIST = $(TOP)/synth/qce_top.v

$(eval $(call content_stamp,synth,$(TOP_SOURCES) $(TOP_SDC) $(PROJECT_DIR)/tools/synth.tcl \
  $(TOP_SLICE_SLOW) $(TOP_PLL_SLOW),$(THREADS) $(TOP_TOOL_SETTINGS)))

.PHONY: top-synth
top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_STAMPS)/synth.sha1
	@mkdir -p $(TOP)/synth
	cd $(PROJECT_DIR) && \
	  SYNTH_TOP=qce_top \
	  SYNTH_SOURCES="$(TOP_SOURCES)" \
	  SYNTH_SDC="$(TOP_SDC)" \
	  SYNTH_OUT=$(TOP)/synth \
	  SYNTH_MACRO_LIBS="$(TOP_SLICE_SLOW) $(TOP_PLL_SLOW)" \
	  SYNTH_RESETS="rst_n apb_presetn" \
	  SYNTH_PARAMETERS="SPEED_GRADE=$(SPEED_GRADE)" \
	  SYNTH_THREADS=$(THREADS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PIN_CPUS) $(GATESYN) --run-record $(TOP)/synth/run.json \
	    tools/synth.tcl > $(TOP)/synth/synth.log 2>&1 \
	  || { tail -20 $(TOP)/synth/synth.log; exit 1; }
	@grep 'FLOW-040' $(TOP)/synth/synth.log

# ============================================================================
# Layout through the stock flow
# ============================================================================

# Settings of the layout tool's own, kept in the database from the
# floorplan on
TOP_TOOL_SETTINGS = PRE_FLOORPLAN_TCL=$(PROJECT_DIR)/tools/top_parts.tcl

# Each stage is run by its do- target, which ignores dates; the rules below
# decide when a stage runs.
TOP_ORFS = $(PIN_CPUS) $(MAKE) --no-print-directory -C $(TOP) \
  $(TOP_TOOL_SETTINGS) \
  -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) \
  FLOW_VARIANT=base \
  SDC_FILE=$(TOP_SDC) \
  QCE_SDC_FILE=$(TOP_SDC) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
  QCE_SLICE_LEF=$(TOP_SLICE_LEF) \
  QCE_SLICE_SLOW=$(TOP_SLICE_SLOW) \
  QCE_SLICE_FAST=$(TOP_SLICE_FAST) \
  QCE_PLL_LEF=$(TOP_PLL_LEF) \
  QCE_PLL_SLOW=$(TOP_PLL_SLOW) \
  QCE_PLL_FAST=$(TOP_PLL_FAST) \
  QCE_SLICE_GDS="$(TOP_SLICE_GDS)"

# Settings that every stage reads
TOP_SETTINGS = $(TOP_CONFIG) $(TOP_VIEWS) $(COMMON_FLOW)/wire_rc.tcl $(TOP_FLOW)/fastroute.tcl

# ----------------------------------------------------------------------------
# Floorplan: outline, slices and PLL, scan swap, taps, grid and bumps
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,floorplan,$(TOP_NETLIST) $(TOP_SDC) $(TOP_SETTINGS) \
  $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/tapcell.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/pdn_post.tcl $(TOP_FLOW)/bumps.tcl \
  $(COMMON_FLOW)/scan_swap.tcl $(PROJECT_DIR)/tools/top_parts.tcl,$(THREADS) $(TOP_TOOL_SETTINGS)))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha1
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan

# ----------------------------------------------------------------------------
# Placement: pins, scan stitching, spares
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,place,$(TOP_RESULTS)/2_floorplan.odb $(TOP_SETTINGS) \
  $(TOP_FLOW)/pins.tcl $(COMMON_FLOW)/scan_stitch.tcl $(COMMON_FLOW)/spares.tcl,$(THREADS) $(TOP_TOOL_SETTINGS)))

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.sha1
	$(TOP_ORFS) do-place

# ----------------------------------------------------------------------------
# Clock tree: own trunk and H-tree, leaf trees, balance, repair
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,cts,$(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(TOP_SETTINGS) \
  $(TOP_FLOW)/clock_tree.tcl $(TOP_FLOW)/clock_balance.tcl $(TOP_FLOW)/input_hold.tcl,$(THREADS) $(TOP_TOOL_SETTINGS)))

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.sha1
	$(TOP_ORFS) do-cts

# ----------------------------------------------------------------------------
# Global route, judged before detailed routing
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,grt,$(TOP_RESULTS)/4_cts.odb $(TOP_SETTINGS) \
  $(TOP_FLOW)/stage_report.tcl $(TOP_FLOW)/grt_post.tcl,$(THREADS) $(TOP_TOOL_SETTINGS)))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt.sha1
	$(TOP_ORFS) do-5_1_grt
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/stage_report.tcl RUN_LOG_NAME_STEM=5_1_judge \
	  REPORT_STAGE=5_1_grt REPORT_PARASITICS=global_routing

# Detailed routing starts only from a global route without overflow and
# with setup within TOP_ROUTE_WNS_PS of met, unless TOP_ROUTE_ANYWAY=1.
TOP_ROUTE_WNS_PS ?= -25
.PHONY: top-judge-grt
top-judge-grt: $(TOP_RESULTS)/5_1_grt.odb
	@wns=$$(awk '$$1 == "setup_wns" {print $$2}' $(TOP_REPORTS)/5_1_grt_judge.rpt); \
	  hold=$$(awk '$$1 == "hold_wns" {print $$2}' $(TOP_REPORTS)/5_1_grt_judge.rpt); \
	  overflow=$$(awk '/Final congestion report/ {found = 1} found && $$1 == "Total" {value = $$NF; found = 0} END {print value}' \
	    $(TOP_LOGS)/5_1_grt.log); \
	  echo "global route: overflow on $$overflow gcell edges, setup WNS $$wns ps, hold WNS $$hold ps"; \
	  ok=1; [ "$$overflow" = 0 ] || ok=0; [ -n "$$wns" ] || ok=0; \
	  awk -v w="$$wns" -v l="$(TOP_ROUTE_WNS_PS)" 'BEGIN {exit !(w >= l)}' || ok=0; \
	  [ $$ok = 1 ] || [ "$(TOP_ROUTE_ANYWAY)" = 1 ]

# ----------------------------------------------------------------------------
# Detailed route and filler cells
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,route,$(TOP_RESULTS)/5_1_grt.odb $(TOP_SETTINGS),$(THREADS) $(TOP_TOOL_SETTINGS)))

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route.sha1
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-judge-grt
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ----------------------------------------------------------------------------
# Power recovery and last timing repairs on the routed top
# ----------------------------------------------------------------------------

# flow/common/eco_power.tcl starts from 5_route.odb, which it leaves as it
# is, and writes 5_4_eco.odb. The session adds a typical corner, with the
# slice's and the PLL's typical views, at which power is reported.
TOP_TYPICAL_LIBS = $(foreach vt,R L SL,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                     $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_*.lib*)))) \
                   $(TOP_SLICE_VIEWS)/qce_slice_tt.lib $(TOP_PLL_VIEWS)/qce_pll_tt.lib
TOP_ECO_SESSION  = CORNERS="slow fast typ" TYP_LIB_FILES="$(TOP_TYPICAL_LIBS)" \
                   ECO_SDC=$(TOP_SDC) ECO_REPORTS=$(TOP_REPORTS)/eco

$(eval $(call content_stamp,eco,$(TOP_RESULTS)/5_route.odb $(TOP_SETTINGS) $(TOP_SDC) \
  $(COMMON_FLOW)/eco_power.tcl $(TOP_FLOW)/hold_trim.tcl $(TOP_FLOW)/input_hold.tcl $(TOP_TYPICAL_LIBS),$(THREADS) $(TOP_TOOL_SETTINGS)))

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_STAMPS)/eco.sha1
	rm -f $@
	$(TOP_ORFS) run RUN_SCRIPT=$(COMMON_FLOW)/eco_power.tcl RUN_LOG_NAME_STEM=5_4_eco $(TOP_ECO_SESSION)
	@cat $(TOP_REPORTS)/eco/eco_summary.rpt

# ----------------------------------------------------------------------------
# Hold buffers of the top traced to their endpoints and clock branches
# ----------------------------------------------------------------------------

# The slice's hold trace (scripts/hold_trace.tcl) on a top database; the
# slices and the PLL count as hardened blocks. TOP_HOLD_TRACE_RESULTS and
# TOP_SLICE_VIEWS may point at another build's top and slice views.
TOP_HOLD_TRACE_STAGE       ?= 6_final
TOP_HOLD_TRACE_RESULTS     ?= $(TOP_RESULTS)
TOP_HOLD_TRACE_DB          ?= $(TOP_HOLD_TRACE_RESULTS)/$(TOP_HOLD_TRACE_STAGE).odb
TOP_HOLD_TRACE_SDC         ?= $(TOP_HOLD_TRACE_RESULTS)/$(TOP_HOLD_TRACE_STAGE).sdc
TOP_HOLD_TRACE_SPEF        ?= $(if $(filter 6_final,$(TOP_HOLD_TRACE_STAGE)),$(TOP_HOLD_TRACE_RESULTS)/6_final.spef)
TOP_HOLD_TRACE_OUT         ?= $(TOP)/hold_trace
TOP_HOLD_TRACE_MIN_BUFFERS ?= 1

.PHONY: top-hold-trace
top-hold-trace:
	$(call hold_trace,$(TOP_ORFS),CORNERS="slow fast typ" TYP_LIB_FILES="$(TOP_TYPICAL_LIBS)" TRACE_BLOCKS="qce_slice qce_pll",$(TOP_HOLD_TRACE_DB),$(TOP_HOLD_TRACE_SDC),$(TOP_HOLD_TRACE_SPEF),$(TOP_HOLD_TRACE_OUT),$(TOP_HOLD_TRACE_MIN_BUFFERS))

# ----------------------------------------------------------------------------
# Final database, DEF, netlist, parasitics and GDS with the slices merged
# ----------------------------------------------------------------------------

# The ECO's database takes the place of the metal fill step, which the
# configuration leaves off (USE_FILL), so the final stage reads it.
$(eval $(call content_stamp,final,$(TOP_RESULTS)/5_4_eco.odb $(TOP_SETTINGS) $(TOP_SLICE_GDS) \
  $(TOP_FLOW)/layer_rc.tcl,$(THREADS) $(TOP_TOOL_SETTINGS) $(TOP_SLICE_GDS)))

$(TOP_FINAL)/qce_top.gds: $(TOP_STAMPS)/final.sha1
	@mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/6_1_fill.odb
	$(TOP_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(TOP_RESULTS)/6_final.def  $(TOP_FINAL)/qce_top.def
	cp $(TOP_RESULTS)/6_final.v    $(TOP_FINAL)/qce_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/qce_top.spef
	cp $(TOP_RESULTS)/6_final.gds  $(TOP_FINAL)/qce_top.gds
	$(PYTHON) $(TOP_FLOW)/pll_cell.py $(TOP_FINAL)/qce_top.gds

.PHONY: top-floorplan top-place top-cts top-grt top-route top-eco top-final
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place:     $(TOP_RESULTS)/3_place.odb
top-cts:       $(TOP_RESULTS)/4_cts.odb
top-grt:       $(TOP_RESULTS)/5_1_grt.odb
	@cat $(TOP_REPORTS)/5_1_grt_judge.rpt
top-route:     $(TOP_RESULTS)/5_route.odb
top-eco:       $(TOP_RESULTS)/5_4_eco.odb
top-final:     $(TOP_FINAL)/qce_top.gds

# Stage reports of a saved database: WNS, TNS, hold, area, overflow
.PHONY: top-report
top-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/stage_report.tcl RUN_LOG_NAME_STEM=$(STAGE)_judge \
	  REPORT_STAGE=$(STAGE) REPORT_PARASITICS=$(or $(PARASITICS),placement)
	@cat $(TOP_REPORTS)/$(STAGE)_judge.rpt

# Worst setup path of every endpoint at a saved stage (STAGE, default the
# global route), for the path classes of scripts/path_classes.py
.PHONY: top-endpoints
top-endpoints:
	@mkdir -p $(TOP)/endpoints
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/endpoint_slacks.tcl RUN_LOG_NAME_STEM=$(or $(STAGE),5_1_grt)_endpoints \
	  REPORT_STAGE=$(or $(STAGE),5_1_grt) REPORT_SDC=$(TOP_SDC) \
	  REPORT_SPEF=$(if $(filter 6_final,$(STAGE)),$(TOP_FINAL)/qce_top.spef) \
	  REPORT_OUT=$(TOP)/endpoints/$(or $(STAGE),5_1_grt).txt > $(TOP)/endpoints/$(or $(STAGE),5_1_grt).log 2>&1 \
	  || { tail -20 $(TOP)/endpoints/$(or $(STAGE),5_1_grt).log; exit 1; }
	@grep '^ENDPOINTS' $(TOP)/endpoints/$(or $(STAGE),5_1_grt).log

# The layout tool draws no pictures: OpenROAD draws one from the DEF
.PHONY: top-picture
top-picture: $(TOP_FINAL)/qce_top.gds
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run OPENROAD_EXE=$(OPENROAD) \
	  RUN_SCRIPT=$(TOP_FLOW)/picture.tcl RUN_LOG_NAME_STEM=6_picture \
	  PICTURE_DEF=$(TOP_FINAL)/qce_top.def PICTURE_PNG=$(TOP_FINAL)/qce_top.png \
	  PICTURE_LAYERS="M2 M3 M4 M5 M6 M7"

# ============================================================================
# Checks of the assembly
# ============================================================================

# Each check has a -bad target on a case in tests/cases that succeeds only
# if the check fails there.
TOP_CASES = $(PROJECT_DIR)/tests/cases

# Final netlists and extracted parasitics of both levels. The slice's come
# from its own layout run.
TOP_FINAL_NETLIST ?= $(TOP_FINAL)/qce_top.v
# The kit has one set of extraction rules, so one file serves both corners.
TOP_SPEF_SLOW     ?= $(TOP_FINAL)/qce_top.spef
TOP_SPEF_FAST     ?= $(TOP_SPEF_SLOW)
SLICE_FINAL_NETLIST ?= $(SLICE)/final/qce_slice.v
SLICE_SPEF_SLOW   ?= $(SLICE)/final/qce_slice.slow.spef
SLICE_SPEF_FAST   ?= $(SLICE)/final/qce_slice.fast.spef
SLICE_FINAL_DEF   ?= $(SLICE)/final/qce_slice.def

FAST_LIBS   = $(foreach vt,R L SL,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_FF_nldm_*.lib*))))
SLOW_CELL_LIBS = $(foreach vt,R L SL,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))))
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Flat timing across both levels
# ----------------------------------------------------------------------------

# One sta session for each corner and mode, each writing its summary line
FLAT_RUNS = func:slow func:fast shift:slow shift:fast

define flat_session
$(STA) -no_init -exit $(PROJECT_DIR)/scripts/flat_timing.tcl
endef

# The ERR_QID registers' paths, changed in release 1.1, are reported apart
FLAT_REPORT_TO ?= u_apb.err_qid*/D

FLAT_ENV = FLAT_TOP_NETLIST=$(1) FLAT_SLICE_NETLIST=$(2) \
  FLAT_TOP_SPEF=$(3) FLAT_SLICE_SPEF=$(4) \
  FLAT_MODE=$(5) FLAT_CORNER=$(6) FLAT_OUT=$(7) FLAT_REPORT_TO='$(FLAT_REPORT_TO)' \
  FLAT_SDC=$(PROJECT_DIR)/constraints/qce_top.$(5).sdc \
  FLAT_SLOW_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS) $(TOP_PLL_SLOW)" \
  FLAT_FAST_LIBS="$(FAST_LIBS) $(MEMORY_LIBS) $(TOP_PLL_FAST)"

.PHONY: top-flat-timing top-flat-timing-bad

# The sessions are single-threaded and run side by side on the pinned cores
top-flat-timing:
	@mkdir -p $(TOP_CHECKS)/flat
	@for run in $(FLAT_RUNS); do \
	  mode=$${run%%:*}; corner=$${run##*:}; \
	  if [ $$corner = slow ]; then top_spef=$(TOP_SPEF_SLOW); slice_spef=$(SLICE_SPEF_SLOW); \
	  else top_spef=$(TOP_SPEF_FAST); slice_spef=$(SLICE_SPEF_FAST); fi; \
	  $(PIN_CPUS) env $(call FLAT_ENV,$(TOP_FINAL_NETLIST),$(SLICE_FINAL_NETLIST),$$top_spef,$$slice_spef,$$mode,$$corner,$(TOP_CHECKS)/flat) \
	    $(flat_session) > $(TOP_CHECKS)/flat/$$mode.$$corner.log 2>&1 & \
	done; wait; status=0; for run in $(FLAT_RUNS); do \
	  log=$(TOP_CHECKS)/flat/$${run%%:*}.$${run##*:}.log; \
	  grep -h '^FLAT' $$log || { echo "FLAT $$run did not finish"; status=1; }; \
	  grep -q '^FLAT.* pass$$' $$log || status=1; \
	done; exit $$status

# The same assembly with a nanosecond of setup uncertainty must fail
top-flat-timing-bad:
	@mkdir -p $(TOP_CHECKS)/flat-bad
	! $(PIN_CPUS) env $(call FLAT_ENV,$(TOP_FINAL_NETLIST),$(SLICE_FINAL_NETLIST),$(TOP_SPEF_SLOW),$(SLICE_SPEF_SLOW),func,slow,$(TOP_CHECKS)/flat-bad) \
	    FLAT_EXTRA_SDC=$(TOP_CASES)/flat_timing_bad/tight.sdc \
	    $(flat_session) > $(TOP_CHECKS)/flat-bad/func.slow.log 2>&1
	@grep -h '^FLAT' $(TOP_CHECKS)/flat-bad/func.slow.log

# ----------------------------------------------------------------------------
# Clock insertion, skew and slew across both levels
# ----------------------------------------------------------------------------

CLOCK_LIMIT_INSERTION_PS ?= 600
CLOCK_LIMIT_SKEW_PS      ?= 100
# core_clk_out may follow the port registers' mean arrival by at most 5% of
# the core clock's period (1.25 ns at 800 MHz, 1.111 ns at 900 MHz)
CLOCK_LIMIT_CLKOUT_PS    ?= $(if $(filter 900,$(SPEED_GRADE)),55.6,62.5)
CLOCK_LIMITS = CLOCK_LIMIT_INSERTION_PS=$(CLOCK_LIMIT_INSERTION_PS) CLOCK_LIMIT_SKEW_PS=$(CLOCK_LIMIT_SKEW_PS) \
  CLOCK_LIMIT_CLKOUT_PS=$(CLOCK_LIMIT_CLKOUT_PS)

.PHONY: top-clock-check top-clock-check-bad top-clock-out-bad
top-clock-check:
	@mkdir -p $(TOP_CHECKS)/clock
	@for run in $(FLAT_RUNS); do \
	  mode=$${run%%:*}; corner=$${run##*:}; \
	  if [ $$corner = slow ]; then top_spef=$(TOP_SPEF_SLOW); slice_spef=$(SLICE_SPEF_SLOW); \
	  else top_spef=$(TOP_SPEF_FAST); slice_spef=$(SLICE_SPEF_FAST); fi; \
	  $(PIN_CPUS) env $(call FLAT_ENV,$(TOP_FINAL_NETLIST),$(SLICE_FINAL_NETLIST),$$top_spef,$$slice_spef,$$mode,$$corner,$(TOP_CHECKS)/clock) \
	    $(CLOCK_LIMITS) \
	    $(STA) -no_init -exit $(PROJECT_DIR)/scripts/clock_check.tcl > $(TOP_CHECKS)/clock/$$mode.$$corner.log 2>&1 & \
	done; wait; status=0; for run in $(FLAT_RUNS); do \
	  log=$(TOP_CHECKS)/clock/$${run%%:*}.$${run##*:}.log; \
	  grep -h '^CLOCK' $$log || { echo "CLOCK $$run did not finish"; status=1; }; \
	  grep -q '^CLOCK.* pass$$' $$log || status=1; \
	  ! grep -q '^CLOCK.*FAIL$$' $$log || status=1; \
	done; exit $$status

# Insertion by segment (trunk, H-tree, slice branch, slice tree, leaves) at
# each corner of func, a trace beside the check
.PHONY: top-clock-segments
top-clock-segments:
	@mkdir -p $(TOP_CHECKS)/clock
	@for corner in slow fast; do \
	  if [ $$corner = slow ]; then top_spef=$(TOP_SPEF_SLOW); slice_spef=$(SLICE_SPEF_SLOW); \
	  else top_spef=$(TOP_SPEF_FAST); slice_spef=$(SLICE_SPEF_FAST); fi; \
	  $(PIN_CPUS) env $(call FLAT_ENV,$(TOP_FINAL_NETLIST),$(SLICE_FINAL_NETLIST),$$top_spef,$$slice_spef,func,$$corner,$(TOP_CHECKS)/clock) \
	    $(STA) -no_init -exit $(PROJECT_DIR)/scripts/clock_segments.tcl > $(TOP_CHECKS)/clock/func.$$corner.segments.log 2>&1 & \
	done; wait; status=0; for corner in slow fast; do \
	  grep -h '^SEGMENTS' $(TOP_CHECKS)/clock/func.$$corner.segments.log || status=1; \
	  grep -q '^SEGMENTS.*written' $(TOP_CHECKS)/clock/func.$$corner.segments.log || status=1; \
	done; exit $$status

# The same assembly with a slower trunk and H-tree must fail
top-clock-check-bad:
	@mkdir -p $(TOP_CHECKS)/clock-bad
	! $(PIN_CPUS) env $(call FLAT_ENV,$(TOP_FINAL_NETLIST),$(SLICE_FINAL_NETLIST),$(TOP_SPEF_SLOW),$(SLICE_SPEF_SLOW),func,slow,$(TOP_CHECKS)/clock-bad) \
	    FLAT_EXTRA_SDC=$(TOP_CASES)/clock_bad/slow_tree.sdc \
	    $(CLOCK_LIMITS) \
	    $(STA) -no_init -exit $(PROJECT_DIR)/scripts/clock_check.tcl > $(TOP_CHECKS)/clock-bad/func.slow.log 2>&1
	@grep -h '^CLOCK' $(TOP_CHECKS)/clock-bad/func.slow.log

# The same assembly with 300 fF on core_clk_out must fail on its offset
top-clock-out-bad:
	@mkdir -p $(TOP_CHECKS)/clock-out-bad
	! $(PIN_CPUS) env $(call FLAT_ENV,$(TOP_FINAL_NETLIST),$(SLICE_FINAL_NETLIST),$(TOP_SPEF_SLOW),$(SLICE_SPEF_SLOW),func,slow,$(TOP_CHECKS)/clock-out-bad) \
	    FLAT_EXTRA_SDC=$(TOP_CASES)/clock_out_bad/heavy_load.sdc $(CLOCK_LIMITS) \
	    $(STA) -no_init -exit $(PROJECT_DIR)/scripts/clock_check.tcl > $(TOP_CHECKS)/clock-out-bad/func.slow.log 2>&1
	@grep -h '^CLOCK' $(TOP_CHECKS)/clock-out-bad/func.slow.log
	@grep -q '^CLOCK func slow core_clk_out.*FAIL$$' $(TOP_CHECKS)/clock-out-bad/func.slow.log

# ----------------------------------------------------------------------------
# Netlist and layout targets: SLVT share, channels, routing layers, IR drop
# ----------------------------------------------------------------------------

SLVT_LIMIT_PCT ?= 35

.PHONY: top-slvt top-slvt-bad
top-slvt:
	$(PYTHON) $(PROJECT_DIR)/scripts/slvt_share.py --limit $(SLVT_LIMIT_PCT) \
	  qce_slice=$(SLICE_FINAL_NETLIST) qce_top=$(TOP_FINAL_NETLIST)

top-slvt-bad:
	! $(PYTHON) $(PROJECT_DIR)/scripts/slvt_share.py --limit $(SLVT_LIMIT_PCT) \
	  bad=$(TOP_CASES)/slvt_bad/netlist.v

.PHONY: top-channels top-channels-bad
top-channels:
	$(PYTHON) $(PROJECT_DIR)/scripts/layout_check.py channels --limit 12 \
	  --def $(TOP_FINAL)/qce_top.def --lef $(TOP_SLICE_LEF)

top-channels-bad:
	! $(PYTHON) $(PROJECT_DIR)/scripts/layout_check.py channels --limit 12 \
	  --def $(TOP_CASES)/channels_bad/qce_top.def --lef $(TOP_CASES)/channels_bad/qce_slice.lef

# Signal routing: slice M1 to M6, top M1 to M7; M8 and M9 carry supply only
TOP_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
.PHONY: top-layers top-layers-bad
top-layers:
	$(PYTHON) $(PROJECT_DIR)/scripts/layout_check.py layers --def $(SLICE_FINAL_DEF) --lef $(TOP_TECH_LEF) --top-signal M6
	$(PYTHON) $(PROJECT_DIR)/scripts/layout_check.py layers --def $(TOP_FINAL)/qce_top.def --lef $(TOP_TECH_LEF) --top-signal M7

top-layers-bad:
	! $(PYTHON) $(PROJECT_DIR)/scripts/layout_check.py layers --def $(TOP_CASES)/layers_bad/qce_top.def \
	  --lef $(TOP_TECH_LEF) --top-signal M7

# Static IR drop of each rail, summed over the slice and the top, read from
# both levels' sign-off reports
TOP_SIGNOFF_REPORT   ?= $(BUILD_DIR)/signoff/qce_top$(GRADE_SUFFIX)/report.json
SLICE_SIGNOFF_REPORT ?= $(BUILD_DIR)/signoff/qce_slice$(GRADE_SUFFIX)/report.json
IR_LIMIT_PCT ?= 2.0

.PHONY: top-ir top-ir-bad
top-ir:
	$(PYTHON) $(PROJECT_DIR)/scripts/ir_total.py --limit $(IR_LIMIT_PCT) \
	  --top $(TOP_SIGNOFF_REPORT) --block $(SLICE_SIGNOFF_REPORT) --pll-net VDDPLL --pll-net VSSPLL

top-ir-bad:
	! $(PYTHON) $(PROJECT_DIR)/scripts/ir_total.py --limit $(IR_LIMIT_PCT) \
	  --top $(TOP_CASES)/ir_bad/qce_top.json --block $(TOP_CASES)/ir_bad/qce_slice.json \
	  --pll-net VDDPLL --pll-net VSSPLL

# A level's IR drop that sign-off left unmeasured makes the sum open only
# under a pending row for that check
.PHONY: top-ir-open-bad
top-ir-open-bad:
	$(PYTHON) $(PROJECT_DIR)/scripts/ir_total.py --limit $(IR_LIMIT_PCT) --pending $(TOP_CASES)/ir_open/pending_listed \
	  --top $(TOP_CASES)/ir_bad/qce_top.json --block $(TOP_CASES)/ir_open/qce_slice.json \
	  --pll-net VDDPLL --pll-net VSSPLL | grep -q '^IR drop per rail open$$'
	! $(PYTHON) $(PROJECT_DIR)/scripts/ir_total.py --limit $(IR_LIMIT_PCT) --pending $(TOP_CASES)/ir_open/pending_unlisted \
	  --top $(TOP_CASES)/ir_bad/qce_top.json --block $(TOP_CASES)/ir_open/qce_slice.json \
	  --pll-net VDDPLL --pll-net VSSPLL

.PHONY: top-checks top-checks-bad
# The sign-off configuration's supply sources are the bumps' feed points
.PHONY: top-sources top-sources-bad
top-sources: $(TOP_FINAL)/qce_top.gds
	$(PYTHON) $(PROJECT_DIR)/scripts/power_sources_check.py $(TOP_REPORTS)/power_sources.toml signoff/qce_top$(GRADE_SUFFIX).toml

top-sources-bad: $(TOP_FINAL)/qce_top.gds
	@mkdir -p $(TOP)/checks/sources_bad
	sed 's/\["M9", 88.400, 19.890\]/["M9", 79.760, 19.890]/' signoff/qce_top$(GRADE_SUFFIX).toml > $(TOP)/checks/sources_bad/qce_top.toml
	! $(PYTHON) $(PROJECT_DIR)/scripts/power_sources_check.py $(TOP_REPORTS)/power_sources.toml $(TOP)/checks/sources_bad/qce_top.toml

# ----------------------------------------------------------------------------
# Spare cells of the routed top: bands, spine and stations
# ----------------------------------------------------------------------------

TOP_SPARE_LIMIT_UM ?= $(shell sed -n 's/^export SPARE_DISTANCE *= *//p' $(TOP_CONFIG))

.PHONY: top-spares top-spares-bad
top-spares: $(TOP_FINAL)/qce_top.gds
	$(PYTHON) $(PROJECT_DIR)/scripts/spare_distance.py --name qce_top --limit $(TOP_SPARE_LIMIT_UM) \
	  --def $(TOP_FINAL)/qce_top.def --lef-dir $(PLATFORM_DIR)/lef --lef $(TOP_SLICE_LEF) --lef $(TOP_PLL_LEF)

# A register whose nearest spare inverter has been taken must fail
top-spares-bad:
	@out=$$($(PYTHON) $(PROJECT_DIR)/scripts/spare_distance.py --name qce_top --limit $(TOP_SPARE_LIMIT_UM) \
	  --def $(TOP_CASES)/spares_bad/qce_top.def --lef-dir $(PLATFORM_DIR)/lef); status=$$?; \
	  echo "$$out"; [ $$status != 0 ] && echo "$$out" | grep -q '^qce_top *inverter .*u_err_far  FAIL$$'

top-checks: top-flat-timing top-clock-check top-slvt top-channels top-layers top-ir top-sources top-spares
top-checks-bad: top-flat-timing-bad top-clock-check-bad top-clock-out-bad top-slvt-bad top-channels-bad top-layers-bad top-ir-bad top-ir-open-bad top-sources-bad top-spares-bad
