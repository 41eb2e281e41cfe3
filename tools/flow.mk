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

# ============================================================================
# Slice
# ============================================================================

SLICE         = $(BUILD_DIR)/qce_slice
SLICE_SOURCES = $(PROJECT_DIR)/rtl/qce_pkg.sv \
                $(wildcard $(PROJECT_DIR)/rtl/common/*.sv) \
                $(wildcard $(PROJECT_DIR)/rtl/slice/*.sv)
SLICE_SDC    ?= $(PROJECT_DIR)/constraints/qce_slice.func.sdc
SLICE_CONFIG  = $(PROJECT_DIR)/flow/qce_slice/config.mk
SLICE_MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
SLICE_NETLIST = $(SLICE)/synth/qce_slice.v

# ORFS folders below the slice's build folder
SLICE_WORK    = $(SLICE)/orfs
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/qce_slice/base
SLICE_REPORTS = $(SLICE_WORK)/reports/asap7/qce_slice/base

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: slice-synth
slice-synth: $(SLICE_NETLIST)

$(SLICE_NETLIST): $(SLICE_SOURCES) $(SLICE_SDC) $(PROJECT_DIR)/tools/synth.tcl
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

# The netlist is handed in as the flow's synthesis result. The flow would
# otherwise remake its synthesis step on every call, so both files are
# marked as up to date.
SLICE_ORFS = $(PIN_CPUS) $(MAKE) --no-print-directory -C $(SLICE) \
  -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_CONFIG) \
  WORK_HOME=$(SLICE_WORK) \
  PROJECT_DIR=$(PROJECT_DIR) \
  BUILD_DIR=$(BUILD_DIR) \
  SDC_FILE=$(SLICE_SDC) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(THREADS) \
  -o $(SLICE_RESULTS)/1_2_yosys.v \
  -o $(SLICE_RESULTS)/1_2_yosys.sdc

$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST) $(SLICE_SDC)
	@mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc

# Each stage keeps its database. make slice-clean-from STAGE=3_3_place_gp
# makes that stage and all after it run again.
SLICE_STAGES = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell \
               2_4_floorplan_pdn 2_floorplan 3_1_place_gp_skip_io 3_2_place_iop \
               3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place

.PHONY: slice-clean-from
slice-clean-from:
	@test -n "$(STAGE)" || { echo "STAGE is not set"; exit 1; }
	@found=0; for stage in $(SLICE_STAGES); do \
	  if [ $$stage = $(STAGE) ]; then found=1; fi; \
	  if [ $$found = 1 ]; then rm -fv $(SLICE_RESULTS)/$$stage.odb $(SLICE_RESULTS)/$$stage.sdc; fi; \
	done; test $$found = 1

.PHONY: slice-floorplan slice-place slice-views slice-picture
slice-floorplan: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_ORFS) floorplan

slice-place: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_ORFS) place
	$(MAKE) -f $(PROJECT_DIR)/tools/flow.mk slice-views slice-picture

# DEF and netlist of the floorplan (scan flops in) and of the placed slice,
# and setup at the slow corner on estimated wires
slice-views:
	$(SLICE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=2_views \
	  REPORT_STAGE=2_floorplan REPORT_SDC=2_floorplan.sdc REPORT_OUT=$(SLICE)/place \
	  REPORT_NAME=qce_slice.floorplan REPORT_TIMING=0
	$(SLICE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_views \
	  REPORT_STAGE=3_place REPORT_SDC=3_place.sdc REPORT_OUT=$(SLICE)/place \
	  REPORT_NAME=qce_slice REPORT_TIMING=1
	@cat $(SLICE)/place/setup_wns.rpt $(SLICE)/place/setup_tns.rpt

# The layout tool draws no pictures: OpenROAD draws one from the DEF
slice-picture:
	QT_QPA_PLATFORM=offscreen $(SLICE_ORFS) run OPENROAD_EXE=$(OPENROAD) \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=3_picture \
	  PICTURE_DEF=$(SLICE)/place/qce_slice.def PICTURE_OUT=$(SLICE)/place/qce_slice.png

# ----------------------------------------------------------------------------
# Checks of the placed slice
# ----------------------------------------------------------------------------

.PHONY: slice-check-floorplan slice-check-floorplan-bad slice-early
slice-check-floorplan:
	$(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --config $(SLICE_CONFIG) \
	  --floorplan $(SLICE)/place/qce_slice.floorplan.def --def $(SLICE)/place/qce_slice.def \
	  --lef-dir $(PLATFORM_DIR)/lef

# The check must fail on this case
slice-check-floorplan-bad:
	! $(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --config $(SLICE_CONFIG) \
	  --floorplan $(PROJECT_DIR)/tests/cases/floorplan_bad/qce_slice.def \
	  --def $(PROJECT_DIR)/tests/cases/floorplan_bad/qce_slice.def --lef-dir $(PLATFORM_DIR)/lef

slice-early:
	cd $(PROJECT_DIR) && $(SIGNOFF) run signoff/qce_slice.toml -j $(THREADS) \
	  --early $(SLICE)/place/qce_slice.def --out $(SLICE)/signoff-early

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
slice-eqcheck:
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

.PHONY: slice-ci
slice-ci: slice-synth $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_ORFS) $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=3_ci_checks \
	  CHECK_STAGE=3_3_place_gp
	$(SLICE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_ci_views \
	  REPORT_STAGE=3_3_place_gp REPORT_SDC=2_floorplan.sdc REPORT_OUT=$(SLICE)/ci \
	  REPORT_NAME=qce_slice_gp REPORT_TIMING=0
	$(MAKE) -f $(PROJECT_DIR)/tools/flow.mk slice-eqcheck \
	  SLICE_EQ_NETLIST=$(SLICE)/ci/qce_slice_gp.v SLICE_EQ=$(SLICE)/ci/eqcheck

# ============================================================================
# Top level
# ============================================================================

# The slices and the PLL are cells of their Liberty views; a block whose view
# is not there yet stays a black box without timing arcs.
TOP            = $(BUILD_DIR)/qce_top
TOP_SDC       ?= $(PROJECT_DIR)/constraints/qce_top.func.sdc
TOP_PLL_MODEL ?= $(wildcard $(PROJECT_DIR)/views/qce_pll.sv)
TOP_SOURCES    = $(PROJECT_DIR)/rtl/qce_pkg.sv \
                 $(wildcard $(PROJECT_DIR)/rtl/common/*.sv) \
                 $(wildcard $(PROJECT_DIR)/rtl/slice/*.sv) \
                 $(wildcard $(PROJECT_DIR)/rtl/top/*.sv) \
                 $(TOP_PLL_MODEL)
TOP_BLOCK_LIBS ?= $(wildcard $(SLICE)/views/qce_slice_ss.lib $(PROJECT_DIR)/views/qce_pll_ss.lib)
TOP_BOXES      = $(filter-out $(patsubst %_ss.lib,%,$(notdir $(TOP_BLOCK_LIBS))),qce_slice qce_pll)

.PHONY: top-synth
top-synth: $(TOP)/synth/qce_top.v

$(TOP)/synth/qce_top.v: $(TOP_SOURCES) $(TOP_SDC) $(TOP_BLOCK_LIBS) $(PROJECT_DIR)/tools/synth.tcl
	@mkdir -p $(TOP)/synth
	cd $(PROJECT_DIR) && \
	  SYNTH_TOP=qce_top \
	  SYNTH_SOURCES="$(TOP_SOURCES)" \
	  SYNTH_SDC="$(TOP_SDC)" \
	  SYNTH_OUT=$(TOP)/synth \
	  SYNTH_MACRO_LIBS="$(TOP_BLOCK_LIBS)" \
	  SYNTH_BLACKBOXES="$(TOP_BOXES)" \
	  SYNTH_RESETS="rst_n apb_presetn" \
	  SYNTH_THREADS=$(THREADS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PIN_CPUS) $(GATESYN) --run-record $(TOP)/synth/run.json \
	    tools/synth.tcl > $(TOP)/synth/synth.log 2>&1 \
	  || { tail -20 $(TOP)/synth/synth.log; exit 1; }
	@grep 'FLOW-040' $(TOP)/synth/synth.log
