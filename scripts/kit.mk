# Kit update

.PHONY: kit kit-check kit-check-fault kit-derive-fault

DERIVED_KIT := build/kit
KIT_RULES := $(KIT)/rcx_patterns.rules
KIT_SET_RC := $(KIT)/setRC.tcl
KIT_CELL_LIBS := $(foreach corner,$(CORNERS),$(CELL_LIB_$(corner)))
DERIVED_KIT_FILES := $(addprefix $(DERIVED_KIT)/,rcx_patterns.rules rcx_patterns_slow.rules rcx_patterns_typ.rules \
  rcx_patterns_fast.rules set_rc.tcl banned.txt cells.txt changes.txt \
  $(notdir $(KIT_CELL_LIBS)))

# Derive the kit
# The derived files are rewritten only when the content of the kit's files
# or of the scripts changes.
$(DERIVED_KIT)/kit.inputs: $(KIT_RULES) $(KIT_SET_RC) $(TECH_LEF) $(KIT_CELL_LIBS) scripts/derive_kit.py \
    scripts/kit_liberty.tcl FORCE
	$(call stamp,)
$(DERIVED_KIT_FILES) &: $(DERIVED_KIT)/kit.inputs
	@python3 scripts/derive_kit.py --rules $(KIT_RULES) --set-rc $(KIT_SET_RC) --tech-lef $(TECH_LEF) \
	  $(addprefix --lib ,$(KIT_CELL_LIBS)) --out $(DERIVED_KIT)
	@KIT_DIR=$(DERIVED_KIT) KIT_LIBS="$(addprefix $(DERIVED_KIT)/,$(notdir $(KIT_CELL_LIBS)))" \
	  sta -no_init -no_splash -exit scripts/kit_liberty.tcl

kit: $(DERIVED_KIT_FILES)

# Extraction of a routed level with both sets of rules
# The engine routes below TopMetal2, so every one of its nets must read 1.10
# times the capacitance and the same resistance.
KIT_CHECK_LEVEL ?= t1_engine
KIT_CHECK_DB ?= $(BUILD)/$(KIT_CHECK_LEVEL)/final.odb
KIT_SCRATCH ?= $(DERIVED_KIT)/scratch
DERIVED_KIT_RULES ?= $(DERIVED_KIT)/rcx_patterns.rules
KIT_CHECK_THREADS := 2

# Extract with the kit's rules and with others, then compare: rules, folder
define kit_compare
	@test -f $(KIT_CHECK_DB) || { echo "kit rc check: no routed database $(KIT_CHECK_DB)"; echo "kit rc check: FAIL"; exit 1; }
	@mkdir -p $(2)
	$(call run_pnr,$(KIT_CHECK_LEVEL),scripts/kit_extract.tcl,$(2)/kit.log,$(KIT_CHECK_THREADS),$(ENV_$(KIT_CHECK_LEVEL)) KIT_CHECK_DB=$(KIT_CHECK_DB) KIT_DIR=$(DERIVED_KIT) KIT_RULES=$(KIT_RULES) KIT_SPEF=$(2)/kit.spef)
	$(call run_pnr,$(KIT_CHECK_LEVEL),scripts/kit_extract.tcl,$(2)/derived.log,$(KIT_CHECK_THREADS),$(ENV_$(KIT_CHECK_LEVEL)) KIT_CHECK_DB=$(KIT_CHECK_DB) KIT_DIR=$(DERIVED_KIT) KIT_RULES=$(1) KIT_SPEF=$(2)/derived.spef)
	@python3 scripts/check_kit_rc.py --kit $(2)/kit.spef --derived $(2)/derived.spef --layers $(2)/derived.spef.layers \
	  > $(2)/check.log 2>&1; status=$$?; cat $(2)/check.log; exit $$status
endef

kit-check: $(DERIVED_KIT_FILES)
	$(call kit_compare,$(DERIVED_KIT_RULES),$(KIT_SCRATCH)/check)

# The comparison must fail on a copy of the kit's rules, that is, rules
# scaled by 1.0
KIT_FAULT := $(KIT_SCRATCH)/fault
kit-check-fault: $(DERIVED_KIT_FILES)
	@mkdir -p $(KIT_FAULT)
	@cp $(KIT_RULES) $(KIT_FAULT)/unscaled.rules
	@if $(MAKE) --no-print-directory kit-check KIT_SCRATCH=$(KIT_FAULT) DERIVED_KIT_RULES=$(KIT_FAULT)/unscaled.rules \
	    > $(KIT_FAULT)/make.log 2>&1; then \
	  cat $(KIT_FAULT)/make.log; echo "kit rc fault test: FAIL, the check passed unscaled rules"; exit 1; fi
	@grep -q "miss: median capacitance ratio 1.0000" $(KIT_FAULT)/check/check.log \
	  || { cat $(KIT_FAULT)/make.log; echo "kit rc fault test: FAIL, the check failed for another reason"; exit 1; }
	@grep "miss:" $(KIT_FAULT)/check/check.log
	@echo "kit rc fault test: PASS"

# Derivation must stop on inputs that lack what it changes
DERIVE_FAULT := $(KIT_SCRATCH)/derive_fault
DERIVE_ARGS = --rules $(KIT_RULES) --set-rc $(KIT_SET_RC) --tech-lef $(TECH_LEF) $(addprefix --lib ,$(KIT_CELL_LIBS))

# Run one broken case: name, arguments, expected message
define derive_fault
	@echo "kit derive fault test: $(1)"
	@if python3 scripts/derive_kit.py $(2) --out $(DERIVE_FAULT)/$(1) > $(DERIVE_FAULT)/$(1).log 2>&1; then \
	  tail -3 $(DERIVE_FAULT)/$(1).log; echo "kit derive fault test: FAIL, $(1) was derived"; exit 1; fi
	@grep "FAIL: .*$(3)" $(DERIVE_FAULT)/$(1).log \
	  || { tail -3 $(DERIVE_FAULT)/$(1).log; echo "kit derive fault test: FAIL, $(1) failed for another reason"; exit 1; }
	@test ! -e $(DERIVE_FAULT)/$(1) || { echo "kit derive fault test: FAIL, $(1) left outputs"; exit 1; }
endef

kit-derive-fault:
	@rm -rf $(DERIVE_FAULT) && mkdir -p $(DERIVE_FAULT)
	@python3 tests/kit/break_inputs.py --rules $(KIT_RULES) --set-rc $(KIT_SET_RC) --lib $(CELL_LIB_slow) \
	  --out $(DERIVE_FAULT)/inputs
	$(call derive_fault,no_layer6,$(subst --rules $(KIT_RULES),--rules $(DERIVE_FAULT)/inputs/no_layer6.rules,$(DERIVE_ARGS)),no capacitance was scaled on layer 6)
	$(call derive_fault,no_metal3,$(subst --set-rc $(KIT_SET_RC),--set-rc $(DERIVE_FAULT)/inputs/no_metal3.tcl,$(DERIVE_ARGS)),layer lines for)
	$(call derive_fault,no_mux4,$(subst --lib $(CELL_LIB_slow),--lib $(DERIVE_FAULT)/inputs/$(notdir $(CELL_LIB_slow)),$(DERIVE_ARGS)),sg13g2_mux4_1 is found 0 times)
	$(call derive_fault,missing_lib,$(DERIVE_ARGS) --lib $(DERIVE_FAULT)/inputs/absent.lib,missing input)
	@echo "kit derive fault test: PASS"
