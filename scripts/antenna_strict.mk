# Strict antenna check of the top

.PHONY: check-antenna-strict check-antenna-strict-fault

ANTENNA_STRICT := build/antenna_strict
ANTENNA_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_THREADS := 4
ANTENNA_GDS ?= $(BUILD)/hinterland_t1/final.gds
ANTENNA_DEF ?= $(BUILD)/hinterland_t1/final.def
antenna_strict = python3 scripts/antenna_strict.py --kit-deck $(ANTENNA_KIT_DECK) --threads $(ANTENNA_THREADS)

# Run the strict deck on the top with the engines merged
# The check reads the GDS that exists and never rebuilds it (make top-gds).
check-antenna-strict:
	@test -f $(ANTENNA_GDS) || { echo "antenna strict: no GDS $(ANTENNA_GDS), run make top-gds"; echo "antenna strict check: FAIL"; exit 1; }
	@$(antenna_strict) --gds $(ANTENNA_GDS) --top hinterland_t1 --out $(ANTENNA_STRICT)/top --label top

# Test the check on a top whose engine edge has lost its diodes
# The bad copy of the top has no diode of the top or of u_engine0 at that
# engine's upper inputs, and none of their drivers, whose drains the deck also
# counts as diodes. The check must fail it with markers on gates along that
# engine's upper edge, which the deck reports in the top cell because their
# nets cross into it.
ANTENNA_ENGINE_GDS ?= $(BUILD)/t1_engine/final.gds
ANTENNA_FAULT := $(ANTENNA_STRICT)/fault
check-antenna-strict-fault:
	@test -f $(ANTENNA_GDS) || { echo "antenna strict fault test: no GDS $(ANTENNA_GDS), run make top-gds"; echo "antenna strict fault test: FAIL"; exit 1; }
	@mkdir -p $(ANTENNA_FAULT)
	@python3 tests/antenna/make_fault.py --gds $(ANTENNA_GDS) --def $(ANTENNA_DEF) --cell-lef $(CELL_LEF) \
	  --engine-gds $(ANTENNA_ENGINE_GDS) --out $(ANTENNA_FAULT) \
	  || { echo "antenna strict fault test: FAIL, the bad input could not be made"; exit 1; }
	@$(antenna_strict) --gds $(ANTENNA_FAULT)/bad.gds --top hinterland_t1 --out $(ANTENNA_FAULT)/bad --label bad \
	  --inside $$(cat $(ANTENNA_FAULT)/edge.txt) \
	  > $(ANTENNA_FAULT)/check.log 2>&1; status=$$?; grep -v ": 0 markers$$" $(ANTENNA_FAULT)/check.log; \
	  if [ $$status -eq 0 ]; then echo "antenna strict fault test: FAIL, the check passed the missing diodes"; exit 1; fi; \
	  if [ $$status -ne 1 ]; then echo "antenna strict fault test: FAIL, the check could not run on the bad top"; exit 1; fi
	@grep -q "^antenna strict: bad: [1-9][0-9]* markers of hinterland_t1 inside " $(ANTENNA_FAULT)/check.log \
	  || { echo "antenna strict fault test: FAIL, no marker at the upper edge of u_engine0"; exit 1; }
	@echo "antenna strict fault test: PASS"
