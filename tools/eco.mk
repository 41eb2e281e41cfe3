# ============================================================================
# eco.mk -- release 1.1 ECO on the routed 1.0 top
# ============================================================================

# The ECO's RTL and bench are patches applied to a copy of the sources. Its
# layout starts from the 1.0 top's final database, which stays as it is, and
# is written as a flow variant of its own.
ECO          = $(BUILD_DIR)/eco
ECO_NAME     = err_qid_first
ECO_PATCHES  = $(PROJECT_DIR)/eco/$(ECO_NAME).rtl.patch $(PROJECT_DIR)/eco/$(ECO_NAME).bench.patch
ECO_SCRIPT   = $(PROJECT_DIR)/eco/$(ECO_NAME).tcl
ECO_SOURCE   = $(ECO)/source
ECO_FINAL    = $(ECO)/final
ECO_CHECKS   = $(ECO)/checks
ECO_STAMPS   = $(ECO)/stamps
ECO_RESULTS  = $(TOP_WORK)/results/asap7/qce_top/eco
ECO_REPORTS  = $(TOP_WORK)/reports/asap7/qce_top/eco
ECO_LOGS     = $(TOP_WORK)/logs/asap7/qce_top/eco
ECO_SIGNOFF_REPORT ?= $(BUILD_DIR)/signoff/qce_top_eco/report.json

define eco_stamp
$(ECO_STAMPS)/$(1).sha1: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha1sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "eco $(1): inputs changed"; fi
endef

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

ECO_TREE = rtl tb views sim tests/xcheck

$(eval $(call eco_stamp,source,$(ECO_PATCHES) $(shell cd $(PROJECT_DIR) && git ls-files $(ECO_TREE) 2>/dev/null),))

$(ECO_SOURCE)/.patched: $(ECO_STAMPS)/source.sha1
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cd $(PROJECT_DIR) && cp -r --parents $(ECO_TREE) $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do patch -p1 -s -F 0 -d $(ECO_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(ECO_SOURCE) && find . -type f ! -name .patched | sort | xargs sha1sum > .patched

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/.patched

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, the reference of the ECO's equivalence
# ----------------------------------------------------------------------------

ECO_SOURCES = $(patsubst $(PROJECT_DIR)/%,$(ECO_SOURCE)/%,$(TOP_SOURCES))
ECO_NETLIST  = $(ECO)/synth/qce_top.v

$(eval $(call eco_stamp,synth,$(ECO_SOURCE)/.patched $(TOP_SDC) $(PROJECT_DIR)/tools/synth.tcl \
  $(TOP_SLICE_SLOW) $(TOP_PLL_SLOW),$(THREADS)))

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_STAMPS)/synth.sha1
	@mkdir -p $(ECO)/synth
	cd $(PROJECT_DIR) && \
	  SYNTH_TOP=qce_top \
	  SYNTH_SOURCES="$(ECO_SOURCES)" \
	  SYNTH_SDC="$(TOP_SDC)" \
	  SYNTH_OUT=$(ECO)/synth \
	  SYNTH_MACRO_LIBS="$(TOP_SLICE_SLOW) $(TOP_PLL_SLOW)" \
	  SYNTH_RESETS="rst_n apb_presetn" \
	  SYNTH_THREADS=$(THREADS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PIN_CPUS) $(GATESYN) --run-record $(ECO)/synth/run.json \
	    tools/synth.tcl > $(ECO)/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO)/synth/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Layout: spare gates rewired on the routed 1.0 top, then the final stage
# ----------------------------------------------------------------------------

TOP_ECO_ORFS = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(TOP_ORFS))

$(eval $(call eco_stamp,layout,$(TOP_FINAL)/qce_top.gds $(TOP_RESULTS)/6_final.odb $(ECO_SCRIPT) \
  $(TOP_SETTINGS) $(TOP_FLOW)/layer_rc.tcl,$(THREADS) $(TOP_TOOL_SETTINGS) $(TOP_SLICE_GDS)))

$(ECO_FINAL)/qce_top.gds: $(ECO_STAMPS)/layout.sha1
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_FINAL)
	mkdir -p $(ECO_RESULTS) $(ECO_FINAL)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_start.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco ECO_REPORTS=$(ECO_REPORTS)
	$(TOP_ECO_ORFS) do-6_final.sdc do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def  $(ECO_FINAL)/qce_top.def
	cp $(ECO_RESULTS)/6_final.v    $(ECO_FINAL)/qce_top.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL)/qce_top.spef
	cp $(ECO_RESULTS)/6_final.gds  $(ECO_FINAL)/qce_top.gds
	$(PYTHON) $(TOP_FLOW)/pll_cell.py $(ECO_FINAL)/qce_top.gds

.PHONY: eco-final
eco-final: $(ECO_FINAL)/qce_top.gds

# Picture of the ECO's layout, drawn from its DEF
.PHONY: eco-picture
eco-picture: $(ECO_FINAL)/qce_top.gds
	QT_QPA_PLATFORM=offscreen $(TOP_ECO_ORFS) run OPENROAD_EXE=$(OPENROAD) \
	  RUN_SCRIPT=$(TOP_FLOW)/picture.tcl RUN_LOG_NAME_STEM=6_picture \
	  PICTURE_DEF=$(ECO_FINAL)/qce_top.def PICTURE_PNG=$(ECO_FINAL)/qce_top.png \
	  PICTURE_LAYERS="M2 M3 M4 M5 M6 M7"

# ----------------------------------------------------------------------------
# Checks of the ECO'd assembly
# ----------------------------------------------------------------------------

# The top's own checks, run again on the ECO's netlist, parasitics, DEF and
# sign-off report. Supply sources and the chains' order are those of the
# 1.0 floorplan, which the ECO keeps.
ECO_ON_TOP = TOP_FINAL_NETLIST=$(ECO_FINAL)/qce_top.v TOP_SPEF_SLOW=$(ECO_FINAL)/qce_top.spef \
  TOP_CHECKS=$(ECO_CHECKS) TOP_SIGNOFF_REPORT=$(ECO_SIGNOFF_REPORT)

.PHONY: eco-checks eco-flat-timing eco-clock-check eco-slvt eco-layers eco-channels eco-ir eco-scan-check eco-xcheck
eco-flat-timing: $(ECO_FINAL)/qce_top.gds
	$(MAKE) --no-print-directory top-flat-timing $(ECO_ON_TOP)

eco-clock-check: $(ECO_FINAL)/qce_top.gds
	$(MAKE) --no-print-directory top-clock-check $(ECO_ON_TOP)

eco-slvt: $(ECO_FINAL)/qce_top.gds
	$(MAKE) --no-print-directory top-slvt $(ECO_ON_TOP)

eco-layers eco-channels: eco-%: $(ECO_FINAL)/qce_top.gds
	$(MAKE) --no-print-directory top-$* $(ECO_ON_TOP) TOP_FINAL=$(ECO_FINAL)

eco-ir:
	$(MAKE) --no-print-directory top-ir $(ECO_ON_TOP)

eco-scan-check: $(ECO_FINAL)/qce_top.gds
	$(MAKE) --no-print-directory top-scan-check top-scan-check-bad \
	  TOP_SCAN_NETLIST=$(ECO_FINAL)/qce_top.v TOP_SCAN=$(ECO)/scan

# Four-state run of the patched RTL, and its bad case without the resets
eco-xcheck: $(ECO_SOURCE)/.patched
	@mkdir -p $(ECO)/xcheck
	@printf '%s\n' $(XCHECK_FILES) > $(ECO)/xcheck/files.f
	cd $(ECO_SOURCE) && $(POPPY) sim -f $(ECO)/xcheck/files.f --top qce_xcheck_tb --seed 1 > $(ECO)/xcheck/run.log 2>&1; \
	  tail -3 $(ECO)/xcheck/run.log; grep -q '^XCHECK PASS' $(ECO)/xcheck/run.log
	cd $(ECO_SOURCE) && $(POPPY) sim -f $(ECO)/xcheck/files.f --top qce_xcheck_tb --seed 1 +no_reset > $(ECO)/xcheck/bad.log 2>&1; \
	  tail -3 $(ECO)/xcheck/bad.log; grep -q '^XCHECK FAIL' $(ECO)/xcheck/bad.log

eco-checks: eco-flat-timing eco-clock-check eco-slvt eco-layers eco-channels eco-ir eco-scan-check eco-xcheck
