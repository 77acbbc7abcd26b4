# Hand-off to chip integration

.PHONY: handoff handoff-views handoff-check handoff-check-fault

# Routed levels and their extraction rules
# The hand-off takes the kit-update ECO levels, in the folders t1_engine and
# hinterland_t1, the functional ECO levels of release 1.1 in folders of their
# own names, the low-power levels of release 1.2 in theirs, and the derived
# kit's rules. To hand off the frozen levels, give
# their folders and the kit's own rules, $(KIT)/rcx_patterns.rules, and
# HANDOFF_LEVELS="t1_engine hinterland_t1". The levels are read as they stand
# and never rebuilt from here. HANDOFF_RUN names the run in the manifest.
HANDOFF_ENGINE ?= $(BUILD)/t1_engine_eco
HANDOFF_TOP ?= $(BUILD)/hinterland_t1_eco
HANDOFF_ENGINE_ECO2 ?= $(BUILD)/t1_engine_eco2
HANDOFF_TOP_ECO2 ?= $(BUILD)/hinterland_t1_eco2
HANDOFF_ENGINE_LP ?= build/lp/flow/t1_engine
HANDOFF_TOP_LP ?= build/lp/flow/hinterland_t1
HANDOFF_RCX ?= build/kit/rcx_patterns.rules
HANDOFF_RUN ?=
HANDOFF_OUT := build/handoff
HANDOFF_LOGS := $(HANDOFF_OUT)/logs
HANDOFF_MODES := func shift
HANDOFF_LEVELS ?= t1_engine hinterland_t1 t1_engine_eco2 hinterland_t1_eco2 t1_engine_lp hinterland_t1_lp
HANDOFF_SOURCE_t1_engine = $(HANDOFF_ENGINE)
HANDOFF_SOURCE_hinterland_t1 = $(HANDOFF_TOP)
HANDOFF_SOURCE_t1_engine_eco2 = $(HANDOFF_ENGINE_ECO2)
HANDOFF_SOURCE_hinterland_t1_eco2 = $(HANDOFF_TOP_ECO2)
HANDOFF_SOURCE_t1_engine_lp = $(HANDOFF_ENGINE_LP)
HANDOFF_SOURCE_hinterland_t1_lp = $(HANDOFF_TOP_LP)

# Design in each folder, and the engine folder that each top reads
HANDOFF_DESIGN_t1_engine := t1_engine
HANDOFF_DESIGN_hinterland_t1 := hinterland_t1
HANDOFF_DESIGN_t1_engine_eco2 := t1_engine
HANDOFF_DESIGN_hinterland_t1_eco2 := hinterland_t1
HANDOFF_DESIGN_t1_engine_lp := t1_engine
HANDOFF_DESIGN_hinterland_t1_lp := hinterland_t1
HANDOFF_ENGINE_OF_hinterland_t1 := t1_engine
HANDOFF_ENGINE_OF_hinterland_t1_eco2 := t1_engine_eco2
HANDOFF_ENGINE_OF_hinterland_t1_lp := t1_engine_lp

# The top is modelled against the engine's views of the same corner
engine_libs = $(foreach corner,$(CORNERS),$(HANDOFF_OUT)/$(1)/t1_engine_$(corner).lib)
$(foreach level,$(HANDOFF_LEVELS),$(if $(HANDOFF_ENGINE_OF_$(level)),$(eval \
  $(call engine_libs,$(HANDOFF_ENGINE_OF_$(level))): $(HANDOFF_OUT)/$(HANDOFF_ENGINE_OF_$(level))/t1_engine.lef)))
HANDOFF_ENV = $(if $(HANDOFF_ENGINE_OF_$(1)),ENGINE_VIEWS=$(HANDOFF_OUT)/$(HANDOFF_ENGINE_OF_$(1)))
HANDOFF_INPUTS = $(if $(HANDOFF_ENGINE_OF_$(1)),$(call engine_libs,$(HANDOFF_ENGINE_OF_$(1))))

# Liberty that the read-back links against, the level's own model last:
# folder, corner
handoff_libs = $(CELL_LIB_$(2)) \
  $(if $(HANDOFF_ENGINE_OF_$(1)),$(HANDOFF_OUT)/$(HANDOFF_ENGINE_OF_$(1))/t1_engine_$(2).lib,$(SRAM_LIB_$(2))) \
  $(HANDOFF_OUT)/$(1)/$(HANDOFF_DESIGN_$(1))_$(2).lib

# Views of one folder
# The stamp holds the routed database and GDS by content, so that a level
# rebuilt in its own folder is handed off again.
define handoff_rule
$(HANDOFF_LOGS)/$(1).inputs: flow/handoff_views.tcl flow/handoff_sdc.tcl flow/setup.tcl $(wildcard constraints/$(2)/*.sdc) \
    $(HANDOFF_RCX) $(call HANDOFF_INPUTS,$(1)) FORCE
	@test -s $(HANDOFF_SOURCE_$(1))/final.odb -a -s $(HANDOFF_SOURCE_$(1))/final.gds \
	  || { echo "handoff: no routed $(1) in $(HANDOFF_SOURCE_$(1)) (final.odb and final.gds)"; exit 1; }
	@mkdir -p $(HANDOFF_LOGS)
	@{ sha256sum $$(filter-out FORCE,$$^) $(HANDOFF_SOURCE_$(1))/final.odb $(HANDOFF_SOURCE_$(1))/final.gds; \
	  echo '$(TOOL_VERSIONS) $(HANDOFF_SOURCE_$(1)) $(HANDOFF_RCX)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs changed: $(1) hand-off"; fi

$(HANDOFF_OUT)/$(1)/$(2).lef: $(HANDOFF_LOGS)/$(1).inputs
	@rm -rf $(HANDOFF_OUT)/$(1) && mkdir -p $(HANDOFF_OUT)/$(1)
	@echo "handoff: $(1) from $(HANDOFF_SOURCE_$(1)) with $(HANDOFF_RCX)"
	$$(foreach corner,$(CORNERS),$$(call run_pnr,$(2),flow/handoff_views.tcl,$(HANDOFF_LOGS)/$(1)_$$(corner).log,$(THREADS_SMALL),LEVEL_DIR=$(HANDOFF_SOURCE_$(1)) HANDOFF_DIR=$(HANDOFF_OUT)/$(1) HANDOFF_RCX=$(HANDOFF_RCX) CORNER=$$(corner) $(call HANDOFF_ENV,$(1)))$$(newline))
	$$(foreach mode,$(HANDOFF_MODES),$$(call run_pnr,$(2),flow/handoff_sdc.tcl,$(HANDOFF_LOGS)/$(1)_$$(mode).log,$(THREADS_SMALL),LEVEL_DIR=$(HANDOFF_SOURCE_$(1)) HANDOFF_DIR=$(HANDOFF_OUT)/$(1) MODE=$$(mode) MODE_SDC="constraints/$(2)/$$(mode).sdc constraints/$(2)/scan.sdc" $(call HANDOFF_ENV,$(1)))$$(newline))
	@cp $(HANDOFF_SOURCE_$(1))/final.gds $(HANDOFF_OUT)/$(1)/$(2).gds
	@echo "handoff: $(1) views written in $(HANDOFF_OUT)/$(1)"
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rule,$(level),$(HANDOFF_DESIGN_$(level)))))

# Manifest of every level
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_OUT)/$(level)/$(HANDOFF_DESIGN_$(level)).lef)
HANDOFF_LEVEL_NAMES := $(foreach level,$(HANDOFF_LEVELS),$(level):$(HANDOFF_DESIGN_$(level)))
HANDOFF_LEVEL_ARGS := $(foreach level,$(HANDOFF_LEVELS),--level $(level):$(HANDOFF_DESIGN_$(level))=$(HANDOFF_SOURCE_$(level)))
$(HANDOFF_OUT)/manifest.tsv: $(HANDOFF_VIEWS)
	@python3 scripts/handoff_files.py manifest --out $(HANDOFF_OUT) $(HANDOFF_LEVEL_ARGS) --rules $(HANDOFF_RCX) \
	  --run "$(HANDOFF_RUN)" > $(HANDOFF_LOGS)/manifest.log \
	  || { cat $(HANDOFF_LOGS)/manifest.log; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/manifest.log

handoff-views: $(HANDOFF_OUT)/manifest.tsv

# Read one folder's views back at one corner in one mode: folder, corner,
# mode, constraints, log
handoff_readback = DESIGN=$(HANDOFF_DESIGN_$(1)) CORNER=$(2) MODE=$(3) HANDOFF_LEVEL_DIR=$(HANDOFF_OUT)/$(1) HANDOFF_SDC=$(4) \
  HANDOFF_LIBS="$(call handoff_libs,$(1),$(2))" \
  sta -no_init -no_splash -exit -threads $(THREADS_SMALL) scripts/handoff_readback.tcl > $(5) 2>&1; \
  status=$$?; grep "handoff check:" $(5); \
  [ $$status -eq 0 ] && grep -q "handoff check: $(HANDOFF_DESIGN_$(1)) $(2) $(3) passed" $(5) \
  || { echo "handoff check: $(1) $(2) $(3) failed, see $(5)"; exit 1; }

# Check every file, then read every view back
handoff-check: $(HANDOFF_OUT)/manifest.tsv
	@python3 scripts/handoff_files.py check --out $(HANDOFF_OUT) $(foreach name,$(HANDOFF_LEVEL_NAMES),--level $(name)) \
	  > $(HANDOFF_LOGS)/files.log 2>&1; status=$$?; cat $(HANDOFF_LOGS)/files.log; \
	  [ $$status -eq 0 ] || { echo "handoff check: FAIL"; exit 1; }
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(CORNERS),$(foreach mode,$(HANDOFF_MODES),@$(call handoff_readback,$(level),$(corner),$(mode),$(HANDOFF_OUT)/$(level)/$(HANDOFF_DESIGN_$(level))_$(mode).sdc,$(HANDOFF_LOGS)/readback_$(level)_$(corner)_$(mode).log)$(newline))))
	@echo "handoff check: PASS"

handoff: handoff-check

# The read-back must stop on written constraints that still source a file
HANDOFF_FAULT := build/checks/handoff_fault
handoff-check-fault: $(HANDOFF_OUT)/manifest.tsv
	@mkdir -p $(HANDOFF_FAULT)
	@{ echo "source /opt/signoff/sdc.tcl"; cat $(HANDOFF_OUT)/t1_engine/t1_engine_func.sdc; } > $(HANDOFF_FAULT)/t1_engine_func.sdc
	@echo "handoff fault test: t1_engine_func.sdc with a planted source line"
	@if ( $(call handoff_readback,t1_engine,slow,func,$(HANDOFF_FAULT)/t1_engine_func.sdc,$(HANDOFF_FAULT)/readback.log) ); then \
	  echo "handoff fault test: FAIL, the check passed constraints that source a file"; exit 1; fi
	@grep -q "holds more than SDC commands: it sources /opt/signoff/sdc.tcl" $(HANDOFF_FAULT)/readback.log \
	  || { tail -5 $(HANDOFF_FAULT)/readback.log; echo "handoff fault test: FAIL, the check failed for another reason"; exit 1; }
	@echo "handoff fault test: PASS, the sourced file was caught"
