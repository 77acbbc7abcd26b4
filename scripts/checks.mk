# Layout checks beyond sign-off

.PHONY: check-power-sources check-power-sources-fault check-ir-sum check-ir-sum-fault check-current check-current-fault check-top-floorplan check-top-floorplan-fault

CHECKS := build/checks

# Sign-off output folders
SIGNOFF_t1_engine ?= build/signoff/t1_engine
SIGNOFF_hinterland_t1 ?= build/signoff/hinterland_t1

# Routed layouts, as sign-off read them
ROUTED_t1_engine ?= $(BUILD)/t1_engine/final
ROUTED_hinterland_t1 ?= $(BUILD)/hinterland_t1/final
CURRENT_LEVELS ?= t1_engine hinterland_t1

# Top layout for the floorplan check
# The routed database is taken once it exists.
TOP_FLOORPLAN_DB ?= $(firstword $(wildcard $(ROUTED_hinterland_t1).odb) $(BUILD)/hinterland_t1/$(OUTPUT_place))

# Add the static IR drop of both levels
check-ir-sum:
	@python3 scripts/check_ir_sum.py --engine $(SIGNOFF_t1_engine) --top $(SIGNOFF_hinterland_t1)

# Test the sum on a top over the limit and one within it
# The check must fail on the first for VDD alone and pass on the second.
IR_CASES := tests/cases/ir_sum
check-ir-sum-fault:
	@mkdir -p $(CHECKS)/ir_sum_fault
	@echo "ir sum fault test: engine $(SIGNOFF_t1_engine) with $(IR_CASES)/top_over"
	@if python3 scripts/check_ir_sum.py --engine $(SIGNOFF_t1_engine) --top $(IR_CASES)/top_over \
	    > $(CHECKS)/ir_sum_fault/over.log 2>&1; then \
	  cat $(CHECKS)/ir_sum_fault/over.log; echo "ir sum fault test: FAIL, the check passed a VDD sum over the limit"; exit 1; fi
	@grep -q "miss: VDD: .* over" $(CHECKS)/ir_sum_fault/over.log && ! grep -q "miss: VSS" $(CHECKS)/ir_sum_fault/over.log \
	  || { cat $(CHECKS)/ir_sum_fault/over.log; echo "ir sum fault test: FAIL, the check failed for another reason"; exit 1; }
	@grep "miss:" $(CHECKS)/ir_sum_fault/over.log
	@echo "ir sum fault test: engine $(SIGNOFF_t1_engine) with $(IR_CASES)/top_within"
	@python3 scripts/check_ir_sum.py --engine $(SIGNOFF_t1_engine) --top $(IR_CASES)/top_within \
	  > $(CHECKS)/ir_sum_fault/within.log 2>&1 \
	  || { cat $(CHECKS)/ir_sum_fault/within.log; echo "ir sum fault test: FAIL, the check failed a sum within the limit"; exit 1; }
	@grep "VDD: engine\|VSS: engine" $(CHECKS)/ir_sum_fault/within.log
	@echo "ir sum fault test: PASS"

# Write the supply shapes of one level's routed layout
# The checks read the layouts that exist and never rebuild them, because the
# currents belong to the layout that sign-off read.
define supply_shapes
	@test -f $(ROUTED_$(1)).odb || { echo "current check: $(1): no routed database $(ROUTED_$(1)).odb"; echo "current check: FAIL"; exit 1; }
	@mkdir -p $(CHECKS)/current/$(1)
	$(call run_pnr,$(1),scripts/supply_shapes.tcl,$(CHECKS)/current/$(1)/shapes.log,$(THREADS_SMALL),CHECK_DB=$(ROUTED_$(1)).odb SHAPES_DIR=$(CHECKS)/current/$(1))
	@grep "supply shapes" $(CHECKS)/current/$(1)/shapes.log
endef

# Check the currents of one level
define current_rule
check-current-$(1):
	$$(call supply_shapes,$(1))
	@python3 scripts/check_current.py --level $(1) --lef $(TECH_LEF) --ir $(SIGNOFF_$(1))/ir \
	  --shapes $(CHECKS)/current/$(1) --report $(SIGNOFF_$(1))/report.json --def $(ROUTED_$(1)).def
endef
$(foreach level,$(LEVELS),$(eval $(call current_rule,$(level))))

check-current: $(foreach level,$(CURRENT_LEVELS),check-current-$(level))

# Test the current check on planted currents
# One Metal5 wire and one Via1 via of the engine are set over their limits,
# and the check must name both and nothing else.
check-current-fault:
	$(call supply_shapes,t1_engine)
	@mkdir -p $(CHECKS)/current_fault
	@python3 tests/current_density/plant_fault.py --ir $(SIGNOFF_t1_engine)/ir --out $(CHECKS)/current_fault/ir \
	  || { echo "current fault test: FAIL, the currents could not be planted"; exit 1; }
	@if python3 scripts/check_current.py --level t1_engine --lef $(TECH_LEF) --ir $(CHECKS)/current_fault/ir \
	    --shapes $(CHECKS)/current/t1_engine --report $(SIGNOFF_t1_engine)/report.json --def $(ROUTED_t1_engine).def \
	    > $(CHECKS)/current_fault/check.log 2>&1; then \
	  cat $(CHECKS)/current_fault/check.log; echo "current fault test: FAIL, the check passed the planted currents"; exit 1; fi
	@grep -q "miss: VDD Metal5:" $(CHECKS)/current_fault/check.log && grep -q "miss: VDD Via1:" $(CHECKS)/current_fault/check.log \
	  && grep -q "misses$$" $(CHECKS)/current_fault/check.log && [ "$$(grep -c 'miss:' $(CHECKS)/current_fault/check.log)" -eq 2 ] \
	  || { cat $(CHECKS)/current_fault/check.log; echo "current fault test: FAIL, the check missed a planted current or failed for another reason"; exit 1; }
	@grep "miss:" $(CHECKS)/current_fault/check.log
	@echo "current fault test: PASS"

# Check the top's channels, engine pins and latencies
check-top-floorplan:
	@mkdir -p $(CHECKS)/top_floorplan
	@echo "top floorplan check: $(TOP_FLOORPLAN_DB)"
	@DESIGN=hinterland_t1 LEVEL_DIR=$(BUILD)/hinterland_t1 CHECK_DB=$(TOP_FLOORPLAN_DB) \
	  $(PNR) -threads $(THREADS_SMALL) scripts/check_top_floorplan.tcl > $(CHECKS)/top_floorplan/check.log 2>&1; \
	  status=$$?; grep "top floorplan check" $(CHECKS)/top_floorplan/check.log || tail -5 $(CHECKS)/top_floorplan/check.log; \
	  if [ $$status -ne 0 ] && ! tail -1 $(CHECKS)/top_floorplan/check.log | grep -q FAIL; then echo "top floorplan check: FAIL"; fi; \
	  exit $$status

# Test the top check on planted faults
# A wide channel, a turned engine and extra register stages at both ends must
# each be named.
check-top-floorplan-fault:
	@mkdir -p $(CHECKS)/top_floorplan_fault
	@DESIGN=hinterland_t1 LEVEL_DIR=$(BUILD)/hinterland_t1 CHECK_DB=$(TOP_FLOORPLAN_DB) FAULT_DB=$(CHECKS)/top_floorplan_fault/faults.odb \
	  $(PNR) -threads $(THREADS_SMALL) tests/top_floorplan/plant_faults.tcl > $(CHECKS)/top_floorplan_fault/plant.log 2>&1 \
	  || { tail -5 $(CHECKS)/top_floorplan_fault/plant.log; echo "top floorplan fault test: FAIL, the faults could not be planted"; exit 1; }
	@grep "fault:" $(CHECKS)/top_floorplan_fault/plant.log
	@if DESIGN=hinterland_t1 LEVEL_DIR=$(BUILD)/hinterland_t1 CHECK_DB=$(CHECKS)/top_floorplan_fault/faults.odb \
	    $(PNR) -threads $(THREADS_SMALL) scripts/check_top_floorplan.tcl > $(CHECKS)/top_floorplan_fault/check.log 2>&1; then \
	  grep "top floorplan check" $(CHECKS)/top_floorplan_fault/check.log; echo "top floorplan fault test: FAIL, the check passed the faults"; exit 1; fi
	@log=$(CHECKS)/top_floorplan_fault/check.log; \
	  grep -q "miss: channel between u_engine0 and u_engine1" $$log && grep -q "miss: u_engine3 has .* pins off" $$log \
	  && grep -q "miss: north latency to u_engine2 is 5" $$log && grep -q "miss: south latency from u_engine0 is 5" $$log \
	  && grep -q "top floorplan check: 4 misses" $$log \
	  || { grep "top floorplan check" $$log; echo "top floorplan fault test: FAIL, a planted fault was missed or another failure came up"; exit 1; }
	@grep "miss:" $(CHECKS)/top_floorplan_fault/check.log
	@echo "top floorplan fault test: PASS"

# Compare the sign-off configuration's feed points with the top's grid
# The grid stage writes the points of its straps, and the configuration must
# hold the same list.
TOP_POWER_SOURCES ?= $(BUILD)/hinterland_t1/reports/power_sources.toml
POWER_SOURCES_CONFIG ?= signoff/hinterland_t1.toml
check-power-sources: $(BUILD)/hinterland_t1/$(OUTPUT_power)
	@python3 scripts/check_power_sources.py --config $(POWER_SOURCES_CONFIG) --layout $(TOP_POWER_SOURCES)

# The same check must fail when one point of the grid moves
check-power-sources-fault: $(BUILD)/hinterland_t1/$(OUTPUT_power)
	@mkdir -p $(CHECKS)/power_sources
	@python3 tests/power_sources/move_point.py $(TOP_POWER_SOURCES) $(CHECKS)/power_sources/moved.toml
	@if python3 scripts/check_power_sources.py --config signoff/hinterland_t1.toml \
	    --layout $(CHECKS)/power_sources/moved.toml > $(CHECKS)/power_sources/check.log 2>&1; then \
	  cat $(CHECKS)/power_sources/check.log; echo "power sources fault test: FAIL, the moved point passed"; exit 1; \
	else grep "miss:" $(CHECKS)/power_sources/check.log; echo "power sources fault test: PASS"; fi
