# ============================================================================
# netsim.mk -- simulation of layout netlists
# ============================================================================

POPPY ?= poppy

# ----------------------------------------------------------------------------
# Scan shift through every chain of the slice
# ----------------------------------------------------------------------------

# The routed netlist runs from X with the kit's cell behaviour, the R models
# renamed for the L and SL flavours, and the memories' own models. The chain
# lengths are those of the stitching report.
SCAN_CHECK          = $(PROJECT_DIR)/scripts/scan_shift_check
SLICE_SCAN          = $(SLICE)/scan
SLICE_SCAN_NETLIST ?= $(SLICE_FINAL)/qce_slice.v
SLICE_SCAN_CHAINS   = $(SLICE_REPORTS)/scan_chains.rpt
SLICE_SCAN_MODELS   = $(PROJECT_DIR)/sim/fakeram_256x128.v $(PROJECT_DIR)/sim/fakeregfile_128x64.v
SLICE_SCAN_SIM      = $(POPPY) sim $(SCAN_CHECK).sv $(SLICE_SCAN)/cells.v $(SLICE_SCAN_MODELS) \
                      --top scan_shift_check -nospecify -f $(SLICE_SCAN)/chains.f

$(SLICE_SCAN)/cells.v: $(SCAN_CHECK).py
	@mkdir -p $(@D)
	$(PYTHON) $(SCAN_CHECK).py cells --model-dir $(PLATFORM_DIR)/verilog/stdcell --out $@

$(SLICE_SCAN)/chains.f: $(SLICE_SCAN_CHAINS) $(SCAN_CHECK).py
	@mkdir -p $(@D)
	$(PYTHON) $(SCAN_CHECK).py expect --chains $< --out $@

.PHONY: slice-scan-check slice-scan-check-bad
slice-scan-check: $(SLICE_SCAN_NETLIST) $(SLICE_SCAN)/cells.v $(SLICE_SCAN)/chains.f
	$(SLICE_SCAN_SIM) $(SLICE_SCAN_NETLIST) > $(SLICE_SCAN)/check.log 2>&1; \
	  status=$$?; grep -E '^scan' $(SLICE_SCAN)/check.log; \
	  test $$status -eq 0 || { tail -5 $(SLICE_SCAN)/check.log; exit 1; }
	@grep -q 'all [0-9]* chains pass' $(SLICE_SCAN)/check.log

# The check must fail on a copy of the netlist with chain 3 cut, and name
# that chain
slice-scan-check-bad: $(SLICE_SCAN_NETLIST) $(SLICE_SCAN)/cells.v $(SLICE_SCAN)/chains.f
	$(PYTHON) $(SCAN_CHECK).py break --chains $(SLICE_SCAN_CHAINS) --netlist $(SLICE_SCAN_NETLIST) \
	  --chain 3 --out $(SLICE_SCAN)/broken.v
	! $(SLICE_SCAN_SIM) $(SLICE_SCAN)/broken.v > $(SLICE_SCAN)/check_bad.log 2>&1
	@grep -E '^scan' $(SLICE_SCAN)/check_bad.log
	@grep -q '^scan chain 3: .*FAIL' $(SLICE_SCAN)/check_bad.log

# ----------------------------------------------------------------------------
# Scan shift through every chain of the top level
# ----------------------------------------------------------------------------

# The routed top runs with the routed slice netlist in all eight slice
# instances, the PLL's behavioural model and the project's clock gate model,
# which takes the place of the kit's. Bits 9:0 are the top's own chains, and
# bit 10 + 8s + c is chain c of slice s, with the slice's chain lengths.
# The top's paths are set here, since this file is read before the top's.
TOP_SCAN          = $(BUILD_DIR)/qce_top/scan
TOP_SCAN_NETLIST ?= $(BUILD_DIR)/qce_top/final/qce_top.v
TOP_SCAN_CHAINS   = $(BUILD_DIR)/qce_top/orfs/reports/asap7/qce_top/base/scan_chains.rpt
TOP_SCAN_GATE     = $(PROJECT_DIR)/sim/ICGx1_ASAP7_75t_R.v
TOP_SCAN_MODELS   = $(PROJECT_DIR)/views/qce_pll_test_pkg.sv $(PROJECT_DIR)/views/qce_pll.sv \
                    $(TOP_SCAN_GATE) $(SLICE_SCAN_MODELS)
TOP_SCAN_PORTS    = --chains $(TOP_SCAN_CHAINS) --slice-chains $(SLICE_SCAN_CHAINS) \
                    --slice-instances $(foreach slice,0 1 2 3 4 5 6 7,u_slice_$(slice)) --slice-first-bit 10
TOP_SCAN_SIM      = $(PIN_CPUS) $(POPPY) sim -D TOP_LEVEL --threads $(THREADS) $(SCAN_CHECK).sv \
                    $(TOP_SCAN)/cells.v $(TOP_SCAN_MODELS) $(SLICE_SCAN_NETLIST) \
                    --top scan_shift_check -nospecify -f $(TOP_SCAN)/chains.f

$(TOP_SCAN)/cells.v: $(SCAN_CHECK).py $(TOP_SCAN_GATE)
	@mkdir -p $(@D)
	$(PYTHON) $(SCAN_CHECK).py cells --model-dir $(PLATFORM_DIR)/verilog/stdcell \
	  --own-model $(TOP_SCAN_GATE) --out $@

$(TOP_SCAN)/chains.f: $(TOP_SCAN_CHAINS) $(SLICE_SCAN_CHAINS) $(SCAN_CHECK).py
	@mkdir -p $(@D)
	$(PYTHON) $(SCAN_CHECK).py expect $(TOP_SCAN_PORTS) --out $@

.PHONY: top-scan-check top-scan-check-bad
top-scan-check: $(TOP_SCAN_NETLIST) $(SLICE_SCAN_NETLIST) $(TOP_SCAN)/cells.v $(TOP_SCAN)/chains.f
	$(TOP_SCAN_SIM) $(TOP_SCAN_NETLIST) > $(TOP_SCAN)/check.log 2>&1; \
	  status=$$?; grep -E '^scan' $(TOP_SCAN)/check.log; \
	  test $$status -eq 0 || { tail -5 $(TOP_SCAN)/check.log; exit 1; }
	@grep -q 'all 74 chains pass' $(TOP_SCAN)/check.log

# The check must fail on a copy of the netlist with core chain 3 and chain 2
# of slice 5 (bit 52) cut, and name those two chains alone
top-scan-check-bad: $(TOP_SCAN_NETLIST) $(SLICE_SCAN_NETLIST) $(TOP_SCAN)/cells.v $(TOP_SCAN)/chains.f
	$(PYTHON) $(SCAN_CHECK).py break $(TOP_SCAN_PORTS) --netlist $(TOP_SCAN_NETLIST) \
	  --chain 3 --chain 52 --out $(TOP_SCAN)/broken.v
	! $(TOP_SCAN_SIM) $(TOP_SCAN)/broken.v > $(TOP_SCAN)/check_bad.log 2>&1
	@grep -E '^scan' $(TOP_SCAN)/check_bad.log
	@grep -q '^scan chain 3 .*FAIL' $(TOP_SCAN)/check_bad.log
	@grep -q '^scan chain 52 .*FAIL' $(TOP_SCAN)/check_bad.log
	@test $$(grep -c 'FAIL$$' $(TOP_SCAN)/check_bad.log) -eq 2
