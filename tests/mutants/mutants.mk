# ============================================================================
# mutants.mk -- formal proofs of surviving mutants
# ============================================================================

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD_DIR   ?= $(PROJECT_DIR)/build
SBY         ?= sby
PYTHON      ?= python3
MUTANT_DIR   = $(BUILD_DIR)/mutants
MUTANT_SRC   = $(PROJECT_DIR)/tests/mutants
MAKE_MUTANT  = $(PYTHON) $(MUTANT_SRC)/make_mutant.py

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The RTL without its assertions, and the models of the cells and macros
MUTANT_RTL    = $(PROJECT_DIR)/rtl/qce_pkg.sv \
                $(wildcard $(PROJECT_DIR)/rtl/common/*.sv) \
                $(wildcard $(PROJECT_DIR)/rtl/slice/*.sv) \
                $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)
MUTANT_MODELS = $(PROJECT_DIR)/sim/fakeram_256x128.v \
                $(PROJECT_DIR)/sim/fakeregfile_128x64.v \
                $(PROJECT_DIR)/sim/ICGx1_ASAP7_75t_R.v

$(MUTANT_DIR)/rtl.f: $(MUTANT_RTL) $(MUTANT_MODELS) $(MUTANT_SRC)/strip_assertions.py
	@mkdir -p $(@D)
	@rm -rf $(MUTANT_DIR)/rtl
	$(PYTHON) $(MUTANT_SRC)/strip_assertions.py $(MUTANT_DIR)/rtl $(MUTANT_RTL) > $(MUTANT_DIR)/strip.log
	@printf '%s\n' $(MUTANT_MODELS) $(addprefix $(MUTANT_DIR)/rtl/,$(notdir $(MUTANT_RTL))) > $@

# The jobs read their files from the build folder, beside the mutants
MUTANT_COPIES = ptr_ram.sby qce_ptr_ram_check.sv top_release.sby qce_top_release_check.sv qce_pll_box.sv

$(addprefix $(MUTANT_DIR)/,$(MUTANT_COPIES)): $(MUTANT_DIR)/%: $(MUTANT_SRC)/%
	@mkdir -p $(@D)
	@cp $< $@

$(MUTANT_DIR)/%.v: $(PROJECT_DIR)/sim/%.v
	@mkdir -p $(@D)
	@cp $< $@

# ----------------------------------------------------------------------------
# Pointer memory mutants
# ----------------------------------------------------------------------------

PTR_RAM_RTL = $(PROJECT_DIR)/rtl/common/qce_ptr_ram.sv

# Bank 0 write clock gate always enabled, a survivor
$(MUTANT_DIR)/qce_ptr_ram_write_gate.sv: $(PTR_RAM_RTL) $(MUTANT_SRC)/make_mutant.py
	@mkdir -p $(@D)
	$(MAKE_MUTANT) $< $@ --rename qce_ptr_ram qce_ptr_ram_mutant \
	  --old ".enable      (bank_write[b])," \
	  --new ".enable      (b == 0 ? 1'b1 : bank_write[b]),"

# Bank 0 read on odd indexes too, a survivor
$(MUTANT_DIR)/qce_ptr_ram_bank_read.sv: $(PTR_RAM_RTL) $(MUTANT_SRC)/make_mutant.py
	@mkdir -p $(@D)
	$(MAKE_MUTANT) $< $@ --rename qce_ptr_ram qce_ptr_ram_mutant \
	  --old "assign bank_read[0]  = read_enable & ~read_index[0];" \
	  --new "assign bank_read[0]  = read_enable & 1'b1;"

# Bank 0 written on odd indexes too, which changes read_data
$(MUTANT_DIR)/qce_ptr_ram_bank_write.sv: $(PTR_RAM_RTL) $(MUTANT_SRC)/make_mutant.py
	@mkdir -p $(@D)
	$(MAKE_MUTANT) $< $@ --rename qce_ptr_ram qce_ptr_ram_mutant \
	  --old "assign bank_write[0] = write_enable & ~write_index[0];" \
	  --new "assign bank_write[0] = write_enable & 1'b1;"

# Bank 0 write clock gate never enabled, which loses every bank 0 write
$(MUTANT_DIR)/qce_ptr_ram_write_gate_off.sv: $(PTR_RAM_RTL) $(MUTANT_SRC)/make_mutant.py
	@mkdir -p $(@D)
	$(MAKE_MUTANT) $< $@ --rename qce_ptr_ram qce_ptr_ram_mutant \
	  --old ".enable      (bank_write[b])," \
	  --new ".enable      (b == 0 ? 1'b0 : bank_write[b]),"

PTR_RAM_INPUTS = $(MUTANT_DIR)/rtl.f $(MUTANT_DIR)/ptr_ram.sby $(MUTANT_DIR)/qce_ptr_ram_check.sv \
                 $(MUTANT_DIR)/fakeregfile_128x64.v $(MUTANT_DIR)/ICGx1_ASAP7_75t_R.v \
                 $(MUTANT_DIR)/qce_ptr_ram_write_gate.sv $(MUTANT_DIR)/qce_ptr_ram_bank_read.sv \
                 $(MUTANT_DIR)/qce_ptr_ram_bank_write.sv $(MUTANT_DIR)/qce_ptr_ram_write_gate_off.sv

# ----------------------------------------------------------------------------
# Core reset release at the top
# ----------------------------------------------------------------------------

TOP_RTL = $(PROJECT_DIR)/rtl/top/qce_top.sv

# release_age[1] stuck at 1, a survivor
$(MUTANT_DIR)/qce_top_release_age_1.sv: $(TOP_RTL) $(MUTANT_SRC)/make_mutant.py
	@mkdir -p $(@D)
	$(MAKE_MUTANT) $< $@ --rename qce_top qce_top_mutant \
	  --old "release_age <= {release_age[1:0], 1'b1};" \
	  --new "release_age <= {1'b1, release_age[0], 1'b1};"

# The stations' ready levels ignored, which opens the ports during the walks
$(MUTANT_DIR)/qce_top_station_ready.sv: $(TOP_RTL) $(MUTANT_SRC)/make_mutant.py
	@mkdir -p $(@D)
	$(MAKE_MUTANT) $< $@ --rename qce_top qce_top_mutant \
	  --old "walks_done  <= release_age[2] && (&station_ready);" \
	  --new "walks_done  <= release_age[2];"

# release_age skipped, which opens the ports when a reset follows a walk
$(MUTANT_DIR)/qce_top_ready_only.sv: $(TOP_RTL) $(MUTANT_SRC)/make_mutant.py
	@mkdir -p $(@D)
	$(MAKE_MUTANT) $< $@ --rename qce_top qce_top_mutant \
	  --old "walks_done  <= release_age[2] && (&station_ready);" \
	  --new "walks_done  <= (&station_ready);"

TOP_RELEASE_INPUTS = $(MUTANT_DIR)/rtl.f $(MUTANT_DIR)/top_release.sby $(MUTANT_DIR)/qce_top_release_check.sv \
                     $(MUTANT_DIR)/qce_pll_box.sv $(MUTANT_DIR)/qce_top_release_age_1.sv \
                     $(MUTANT_DIR)/qce_top_station_ready.sv $(MUTANT_DIR)/qce_top_ready_only.sv

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# run_sby FILE PREFIX TASK: one task, its last lines, and its status word
define run_sby
	@rm -rf $(MUTANT_DIR)/$(2)_$(3)
	@cd $(MUTANT_DIR) && start=$$(date +%s); \
	  $(SBY) --prefix $(2) -f $(1) $(3) > $(2)_$(3).log 2>&1; \
	  echo "$(2)_$(3): $$(( $$(date +%s) - start )) s"; tail -n 3 $(2)_$(3).log
endef

# The proof compares walks_done only. release_age is local to qce_top, so
# its readers are the right-hand sides in that file: itself and walks_done.
define check_release_readers
	@readers=$$(grep -v '^ *//' $(TOP_RTL) | grep 'release_age' | grep -v '^ *logic ' | sed -e 's/<=.*//' -e 's/ //g' | tr '\n' ' '); \
	  echo "release_age assigned to: $$readers"; \
	  [ "$$readers" = "release_age release_age walks_done " ] || { echo "release_age has other readers"; exit 1; }
endef

# Passes only when every survivor's proof is complete
.PHONY: mutant-proofs
mutant-proofs: $(PTR_RAM_INPUTS) $(TOP_RELEASE_INPUTS)
	$(call run_sby,ptr_ram.sby,ptr_ram,write_gate)
	$(call run_sby,ptr_ram.sby,ptr_ram,bank_read_after)
	$(call check_release_readers)
	$(call run_sby,top_release.sby,top_release,release_age_1)
	@cd $(MUTANT_DIR) && status=0; \
	  for task in ptr_ram_write_gate ptr_ram_bank_read_after top_release_release_age_1; do \
	    grep -qx 'PASS.*' $$task/status 2>/dev/null || { echo "$$task: not proved"; status=1; }; \
	  done; exit $$status

# Passes only when every mutant that changes read_data or walks_done is
# reported as different there
.PHONY: mutant-proofs-bad
mutant-proofs-bad: $(PTR_RAM_INPUTS) $(TOP_RELEASE_INPUTS)
	$(call run_sby,ptr_ram.sby,ptr_ram,bank_write)
	$(call run_sby,ptr_ram.sby,ptr_ram,write_gate_off)
	$(call run_sby,ptr_ram.sby,ptr_ram,bank_read)
	$(call run_sby,top_release.sby,top_release,station_ready)
	$(call run_sby,top_release.sby,top_release,ready_only)
	@cd $(MUTANT_DIR) && status=0; \
	  ports=$$(grep -n 'assert (mutant_data == original_data)' qce_ptr_ram_check.sv | cut -d: -f1); \
	  for task in ptr_ram_bank_write ptr_ram_write_gate_off ptr_ram_bank_read; do \
	    grep -qx 'FAIL.*' $$task/status 2>/dev/null || { echo "$$task: not reported"; status=1; continue; }; \
	    found=0; for line in $$ports; do \
	      grep -q "failed assertion .* at qce_ptr_ram_check.sv:$$line\." $$task.log && found=1; \
	    done; \
	    [ $$found = 1 ] || { echo "$$task: read_data not reported"; status=1; }; \
	  done; \
	  for task in top_release_station_ready top_release_ready_only; do \
	    grep -qx 'FAIL.*' $$task/status 2>/dev/null || { echo "$$task: not reported"; status=1; }; \
	  done; \
	  exit $$status
