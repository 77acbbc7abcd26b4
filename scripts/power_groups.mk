# Workload power by clock group

.PHONY: power-groups check-power-groups-fault

POWER_GROUPS ?= build/power_groups
POWER_GROUPS_SIGNOFF ?= build/signoff
POWER_GROUPS_FLOW ?= build/flow
POWER_GROUPS_ENGINE ?= t1_engine_eco2
POWER_GROUPS_TOP ?= hinterland_t1_eco2
power_groups_inputs = --table $(POWER_GROUPS_SIGNOFF)/$(1)/power/instances.tsv \
  --layout $(POWER_GROUPS_FLOW)/$(1)/final.def --report $(POWER_GROUPS_SIGNOFF)/$(1)/report.json \
  --level $(1) --out $(POWER_GROUPS)/$(1)

# Group the engine, then the top with the engine's groups
# The table and report come from a finished sign-off run of each level.
power-groups:
	@mkdir -p $(POWER_GROUPS)
	@python3 scripts/power_groups.py $(call power_groups_inputs,$(POWER_GROUPS_ENGINE)) > /dev/null
	@python3 scripts/power_groups.py $(call power_groups_inputs,$(POWER_GROUPS_TOP)) \
	  --clock core_clk --clock hclk --block $(POWER_GROUPS)/$(POWER_GROUPS_ENGINE).json > /dev/null
	@echo "power groups: reports in $(POWER_GROUPS)"

# Feed the grouping broken copies of the engine's inputs
check-power-groups-fault:
	@tests/power_groups/run.sh $(POWER_GROUPS_SIGNOFF)/$(POWER_GROUPS_ENGINE)/power/instances.tsv \
	  $(POWER_GROUPS_FLOW)/$(POWER_GROUPS_ENGINE)/final.def \
	  $(POWER_GROUPS_SIGNOFF)/$(POWER_GROUPS_ENGINE)/report.json $(POWER_GROUPS)/fault
