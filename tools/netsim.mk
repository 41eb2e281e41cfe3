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
