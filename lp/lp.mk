# Low-power derivative

.PHONY: check-lp-pins check-lp-pins-fault lp-lane-rate lp lp-src lp-engine lp-engine-place lp-top lp-top-place lpbase-engine lpbase-engine-place lpbase-power

# Patched sources
# Release 1.1.1's sources are the frozen RTL with the functional ECO's patch.
# The low-power release's changes are patches on a copy of those, so the released
# levels keep building from rtl/ and build/eco2/src: lp/lp.patch gives release 1.3,
# lp/lp_mend.patch, applied after it, gives release 1.4, and lp/lp_copy_mend.patch,
# applied after both, gives release 1.5, which the two low-power levels build.
# The copies of releases 1.3 and 1.4 stand beside it for the benches that must
# fail on them.
LP_SRC := build/lp/src
LP13_SRC := build/lp13/src
LP14_SRC := build/lp14/src
LP_PATCH := lp/lp.patch
LP_MEND_PATCH := lp/lp_mend.patch
LP_COPY_PATCH := lp/lp_copy_mend.patch

# Copy and patch: folder, patches
define lp_copy
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r rtl tb tests model tools design.json $(1)/
	@patch -d $(1) -p1 --no-backup-if-mismatch --quiet < $(ECO2_PATCH) \
	  || { echo "lp: $(ECO2_PATCH) does not apply"; exit 1; }
	@for p in $(2); do \
	  patch -d $(1) -p1 --no-backup-if-mismatch --quiet < $$p \
	    || { echo "lp: $$p does not apply"; exit 1; }; \
	  echo "lp: patched copy in $(1): $$(grep -c '^+++ ' $$p) files changed by $$p"; done
	@touch $(1)/patched
endef

build/lp/src.inputs: $(ECO2_PATCH) $(LP_PATCH) $(LP_MEND_PATCH) $(LP_COPY_PATCH) $(ECO2_SOURCES) $(wildcard tools/*) design.json FORCE
	$(call stamp,patch)
$(LP_SRC)/patched: build/lp/src.inputs
	$(call lp_copy,$(LP_SRC),$(LP_PATCH) $(LP_MEND_PATCH) $(LP_COPY_PATCH))

build/lp14/src.inputs: $(ECO2_PATCH) $(LP_PATCH) $(LP_MEND_PATCH) $(ECO2_SOURCES) $(wildcard tools/*) design.json FORCE
	$(call stamp,patch)
$(LP14_SRC)/patched: build/lp14/src.inputs
	$(call lp_copy,$(LP14_SRC),$(LP_PATCH) $(LP_MEND_PATCH))

build/lp13/src.inputs: $(ECO2_PATCH) $(LP_PATCH) $(ECO2_SOURCES) $(wildcard tools/*) design.json FORCE
	$(call stamp,patch)
$(LP13_SRC)/patched: build/lp13/src.inputs
	$(call lp_copy,$(LP13_SRC),$(LP_PATCH))

lp-src: $(LP_SRC)/patched $(LP13_SRC)/patched $(LP14_SRC)/patched

# Raw lane rate on the patched copy
# The copy holds the make includes and the top's design description, so the
# test reads the patched raw lanes.
lp-lane-rate: lp-src
	@$(MAKE) --no-print-directory -C $(LP_SRC)/tests/lane_rate all SIM_BUILD=$(CURDIR)/build/lp/lane_rate

# Released pins
# Each level of a derivative takes its signal pins from the released level's
# stitched layout, whose pins the ECOs keep.
LP_PINS := build/lp/pins
RELEASED_ENGINE_PINS := build/flow/t1_engine/5_scan_stitch.odb
RELEASED_TOP_PINS := build/flow/hinterland_t1/5_scan_stitch.odb
$(LP_PINS)/%.tsv: build/flow/%/5_scan_stitch.def scripts/released_pins.py
	@mkdir -p $(LP_PINS)
	@python3 scripts/released_pins.py $< $@

# Layout of a derivative
# Each runs the released rules again in a make of its own, which takes the
# derivative's folder, sources, kit and settings from VARIANT.
LP_MAKE = $(MAKE) --no-print-directory VARIANT=$(1)

lp-engine-place: lp-src kit $(RELEASED_ENGINE_PINS)
	$(call LP_MAKE,lp) engine
lp-engine: lp-src kit $(RELEASED_ENGINE_PINS)
	$(call LP_MAKE,lp) engine-route engine-handoff
lp-top-place: lp-engine $(RELEASED_TOP_PINS)
	$(call LP_MAKE,lp) top
lp-top: lp-engine $(RELEASED_TOP_PINS)
	$(call LP_MAKE,lp) top-route top-gds top-handoff
lp: lp-engine lp-top

# Release 1.1.1's engine on the derivative's flow
lpbase-engine-place: eco2-src kit $(RELEASED_ENGINE_PINS)
	$(call LP_MAKE,lpbase) engine
lpbase-engine: eco2-src kit $(RELEASED_ENGINE_PINS)
	$(call LP_MAKE,lpbase) engine-route

# Workload power of release 1.1.1's engine on the derivative's flow
# Sign-off's power check reads that layout with the derivative's settings and
# release 1.1.1's design, whose bench gives the activity.
LPBASE_SIGNOFF := build/signoff/t1_engine_lpbase
lpbase-power: lpbase-engine
	@mkdir -p build/lpbase
	@sed -e 's#^design = .*#design = "designs/t1_engine_eco2.json"#' \
	  -e 's#^layout = .*#layout = "build/lpbase/flow/t1_engine"#' signoff/t1_engine_lp.toml > build/lpbase/t1_engine_lpbase.toml
	signoff run build/lpbase/t1_engine_lpbase.toml --only power,slack -j 4 --out $(LPBASE_SIGNOFF)

# Check that the routed derivative keeps the released pins
check-lp-pins:
	@python3 scripts/released_pins.py build/lp/flow/t1_engine/final.def $(LP_PINS)/t1_engine.tsv --check
	@python3 scripts/released_pins.py build/lp/flow/hinterland_t1/final.def $(LP_PINS)/hinterland_t1.tsv --check

# The same check must fail with one released pin moved by a track
check-lp-pins-fault:
	@mkdir -p build/lp/pins_fault
	@awk -F '\t' -v OFS='\t' 'NR == 1 { $$3 = sprintf("%.3f", $$3 + 0.48) } { print }' $(LP_PINS)/t1_engine.tsv \
	  > build/lp/pins_fault/t1_engine.tsv
	@if python3 scripts/released_pins.py build/lp/flow/t1_engine/final.def build/lp/pins_fault/t1_engine.tsv --check \
	    > build/lp/pins_fault/check.log; then \
	  echo "released pins fault test: FAIL, the moved pin passed"; exit 1; fi
	@grep -q "1 moved" build/lp/pins_fault/check.log \
	  || { tail -2 build/lp/pins_fault/check.log; echo "released pins fault test: FAIL, another failure came up"; exit 1; }
	@grep "miss:" build/lp/pins_fault/check.log
	@echo "released pins fault test: PASS"
