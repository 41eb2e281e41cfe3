# ============================================================================
# sim.mk -- simulator runs outside the sign-off command
# ============================================================================

POPPY        ?= poppy
XCHECK       = $(BUILD_DIR)/xcheck
XCHECK_FILES = rtl/qce_pkg.sv views/qce_pll_test_pkg.sv views/qce_pll.sv \
               $(wildcard sim/*.v) $(wildcard rtl/common/*.sv) \
               $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv) \
               tests/xcheck/qce_xcheck_tb.sv

# ----------------------------------------------------------------------------
# Four-state run: no control output unknown after reset
# ----------------------------------------------------------------------------

.PHONY: xcheck xcheck-bad
$(XCHECK)/files.f: $(XCHECK_FILES)
	@mkdir -p $(XCHECK)
	@printf '%s\n' $(XCHECK_FILES) > $@

xcheck: $(XCHECK)/files.f
	cd $(PROJECT_DIR) && $(POPPY) sim -f $(XCHECK)/files.f -D QCE_SPEED_GRADE=$(SPEED_GRADE) --top qce_xcheck_tb --seed 1 > $(XCHECK)/run.log 2>&1; \
	  tail -3 $(XCHECK)/run.log; grep -q '^XCHECK PASS' $(XCHECK)/run.log

# Without the resets the outputs stay unknown, and the check must say so
xcheck-bad: $(XCHECK)/files.f
	cd $(PROJECT_DIR) && $(POPPY) sim -f $(XCHECK)/files.f -D QCE_SPEED_GRADE=$(SPEED_GRADE) --top qce_xcheck_tb --seed 1 +no_reset > $(XCHECK)/bad.log 2>&1; \
	  tail -3 $(XCHECK)/bad.log; grep -q '^XCHECK FAIL' $(XCHECK)/bad.log
