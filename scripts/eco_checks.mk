# ECO checks

.PHONY: check-eco check-eco-fault check-eco2 check-eco2-fault

ECO_CHECKS := build/eco_checks

# Level under check and its two layouts
ECO_LEVEL ?= t1_engine
ECO_FROZEN_DEF ?= $(BUILD)/$(ECO_LEVEL)/final.def
ECO_DEF ?= $(BUILD)/$(ECO_LEVEL)_eco/final.def

# Macros that must keep their places
ECO_MACRO_t1_engine := RM_IHPSG13_1P_256x64_c2_bm_bist
ECO_MACRO_hinterland_t1 := t1_engine

# Compare one level's ECO layout with its frozen one
check-eco:
	@test -n "$(ECO_MACRO_$(ECO_LEVEL))" || { echo "eco check: no macro master for level $(ECO_LEVEL)"; exit 1; }
	@mkdir -p $(ECO_CHECKS)/$(ECO_LEVEL)
	@python3 scripts/check_eco.py all --level $(ECO_LEVEL) --frozen $(ECO_FROZEN_DEF) --eco $(ECO_DEF) \
	  --cell-lef $(CELL_LEF) --macro $(ECO_MACRO_$(ECO_LEVEL)) > $(ECO_CHECKS)/$(ECO_LEVEL)/check.log 2>&1; \
	  status=$$?; cat $(ECO_CHECKS)/$(ECO_LEVEL)/check.log; exit $$status

# Run the checks on altered copies of each frozen layout
# Every bad copy must fail its check, and the unchanged, replaced and
# reflowed copies must pass the checks that they meet.
ECO_FAULT_LEVELS ?= t1_engine hinterland_t1
check-eco-fault:
	@status=0; \
	$(foreach level,$(ECO_FAULT_LEVELS),tests/eco/run_faults.sh $(level) $(BUILD)/$(level)/final.def \
	  $(ECO_CHECKS)/fault $(CELL_LEF) $(ECO_MACRO_$(level)) || status=1;) \
	if [ $$status -ne 0 ]; then echo "eco fault test: FAIL"; exit 1; fi; \
	echo "eco fault test: PASS"

# Functional ECO checks
ECO2_CHECKS := build/eco2_checks

# Layouts of the level under check
# The functional ECO starts from the kit-update layout of each level.
ECO2_START_DEF ?= $(BUILD)/$(ECO_LEVEL)_eco/final.def
ECO2_DEF ?= $(BUILD)/$(ECO_LEVEL)_eco2/final.def

# Share of changed standard cells that fails, and the cells that the change
# removes. The engine's layout script lists the cells of the replaced logic,
# and the top, whose logic is unchanged, may remove none.
ECO2_LIMIT := 2
ECO2_REMOVED_t1_engine ?= $(BUILD)/t1_engine_eco2/reports/removed_cells.txt
ECO2_REMOVED_hinterland_t1 ?=
ECO2_RULES = --functional --limit $(ECO2_LIMIT) --cell-lef $(CELL_LEF) --macro $(ECO_MACRO_$(ECO_LEVEL)) \
  $(if $(ECO2_REMOVED_$(ECO_LEVEL)),--allowed-removed $(ECO2_REMOVED_$(ECO_LEVEL)))

# Compare one level's functional ECO layout with its start
check-eco2:
	@test -n "$(ECO_MACRO_$(ECO_LEVEL))" || { echo "eco check: no macro master for level $(ECO_LEVEL)"; exit 1; }
	@mkdir -p $(ECO2_CHECKS)/$(ECO_LEVEL)
	@python3 scripts/check_eco.py all --level $(ECO_LEVEL) --frozen $(ECO2_START_DEF) --eco $(ECO2_DEF) $(ECO2_RULES) \
	  > $(ECO2_CHECKS)/$(ECO_LEVEL)/check.log 2>&1; \
	  status=$$?; cat $(ECO2_CHECKS)/$(ECO_LEVEL)/check.log; exit $$status

# Run the functional rules on altered copies of each kit-update layout
# Every bad copy must fail its check, and the start itself and the copies
# with listed removals, a resized cell or added cells under the share must
# pass the checks that they meet.
check-eco2-fault:
	@status=0; \
	$(foreach level,$(ECO_FAULT_LEVELS),tests/eco/run_eco2_faults.sh $(level) $(BUILD)/$(level)_eco/final.def \
	  $(ECO2_CHECKS)/fault $(CELL_LEF) $(ECO_MACRO_$(level)) $(ECO2_LIMIT) || status=1;) \
	if [ $$status -ne 0 ]; then echo "eco2 fault test: FAIL"; exit 1; fi; \
	echo "eco2 fault test: PASS"
