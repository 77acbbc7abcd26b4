# hinterland-T1 build

.DEFAULT_GOAL := all

include flow/config.mk
include tools/tools.mk
include scripts/checks.mk
include scripts/correlation.mk
include scripts/handoff.mk
include scripts/eco_checks.mk
include scripts/antenna_strict.mk
include scripts/kit.mk

.PHONY: all engine engine-route engine-handoff top top-route top-gds top-handoff signoff ci ci-place ci-equivalence early-defs check-floorplan check-floorplan-fault FORCE
.DELETE_ON_ERROR:

all: engine top

# Content stamps
# A stage reruns only when the content of its inputs or its settings change:
# the stamp file is rewritten, and so made newer, only when their hash moves.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $@)"; fi
endef

COMMON_INPUTS = flow/setup.tcl flow/config_$(1).tcl flow/tracks.tcl flow/checks.tcl tools/routed_repair.tcl tools/extraction.tcl \
  $(wildcard constraints/$(1)/*.sdc) $(VARIANT_INPUTS)

# Synthesis of the engine
ENGINE := $(BUILD)/t1_engine
$(ENGINE)/synth.inputs: $(call design_files,t1_engine) $(FLOW_CELL_LIB_slow) tools/synth.tcl $(wildcard constraints/t1_engine/*.sdc) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(THREADS_t1_engine) $(DONT_USE))
$(ENGINE)/synth/netlist.v: $(ENGINE)/synth.inputs
	$(call run_synth,t1_engine,$(ENGINE)/synth,constraints/t1_engine/flow.sdc constraints/t1_engine/scan.sdc,$(FLOW_CELL_LIB_slow) $(SRAM_LIB_slow))

# Engine results that the top reads
# The top reads the hand-off views and GDS of the routed engine. CI, which
# builds the top only to stitching without routing the engine, sets
# TOP_VIEWS_FROM=views to read those of the placed engine. ENGINE_RESULTS may
# point at a copy of an engine build.
TOP := $(BUILD)/hinterland_t1
ENGINE_VIEWS := $(ENGINE)/views
ENGINE_RESULTS := $(ENGINE)
TOP_VIEWS_FROM ?= handoff
TOP_VIEWS := $(ENGINE_RESULTS)/$(TOP_VIEWS_FROM)
TOP_ENGINE_FILES := $(TOP_VIEWS)/t1_engine.lef $(foreach corner,$(CORNERS),$(TOP_VIEWS)/t1_engine_$(corner).lib)
$(filter-out $(TOP_VIEWS)/t1_engine.lef,$(TOP_ENGINE_FILES)): $(TOP_VIEWS)/t1_engine.lef

# Synthesis of the top, against the engine's views
$(TOP)/synth.inputs: $(call design_files,hinterland_t1) $(FLOW_CELL_LIB_slow) tools/synth.tcl $(wildcard constraints/hinterland_t1/*.sdc) \
    $(TOP_ENGINE_FILES) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(THREADS_hinterland_t1) $(DONT_USE))
$(TOP)/synth/netlist.v: $(TOP)/synth.inputs
	$(call run_synth,hinterland_t1,$(TOP)/synth,constraints/hinterland_t1/flow.sdc constraints/hinterland_t1/scan.sdc,$(FLOW_CELL_LIB_slow) $(SRAM_LIB_slow) $(TOP_VIEWS)/t1_engine_slow.lib,t1_engine,$(TOP_VIEWS)/t1_engine.lef)

# Layout stages of one level
# Every stage of the top reads the engine's abstract and timing views.
ENV_hinterland_t1 = ENGINE_VIEWS=$(TOP_VIEWS)
STAGE_INPUTS_hinterland_t1 = $(TOP_ENGINE_FILES)

# Each stage after the floorplan reads the database of the one before it
define stage_rule
$(BUILD)/$(1)/$(OUTPUT_$(2)).inputs: $(3) $(call SCRIPT_$(2),$(1)) $(COMMON_INPUTS) $(STAGE_INPUTS_$(1)) FORCE
	$$(call stamp,$(TOOL_VERSIONS) $(THREADS_$(1)))
$(BUILD)/$(1)/$(OUTPUT_$(2)): $(BUILD)/$(1)/$(OUTPUT_$(2)).inputs
	$$(call run_pnr,$(1),$(call SCRIPT_$(2),$(1)),$(BUILD)/$(1)/$(2).log,$(THREADS_$(1)),$(ENV_$(1)))
endef

$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),floorplan,$(BUILD)/$(level)/synth/netlist.v)))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),power,$(BUILD)/$(level)/$(OUTPUT_floorplan))))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),scan_swap,$(BUILD)/$(level)/$(OUTPUT_power))))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),global_place,$(BUILD)/$(level)/$(OUTPUT_scan_swap))))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),scan_stitch,$(BUILD)/$(level)/$(OUTPUT_global_place))))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),place,$(BUILD)/$(level)/$(OUTPUT_scan_stitch))))

# Clock tree, routing and fill of the engine
$(eval $(call stage_rule,t1_engine,cts,$(ENGINE)/$(OUTPUT_place)))
$(eval $(call stage_rule,t1_engine,global_route,$(ENGINE)/$(OUTPUT_cts)))
$(eval $(call stage_rule,t1_engine,antenna,$(ENGINE)/$(OUTPUT_global_route)))
$(eval $(call stage_rule,t1_engine,detail_route,$(ENGINE)/$(OUTPUT_antenna)))
$(eval $(call stage_rule,t1_engine,fill,$(ENGINE)/$(OUTPUT_detail_route)))
$(eval $(call stage_rule,t1_engine,final,$(ENGINE)/$(OUTPUT_fill)))

# Placed timing at the slow corner
define report_rule
$(BUILD)/$(1)/report.inputs: $(BUILD)/$(1)/$(OUTPUT_place) flow/report_place.tcl $(COMMON_INPUTS) FORCE
	$$(call stamp,$(TOOL_VERSIONS))
$(BUILD)/$(1)/reports/place_timing.txt: $(BUILD)/$(1)/report.inputs
	$$(call run_pnr,$(1),flow/report_place.tcl,$(BUILD)/$(1)/report.log,$(THREADS_SMALL),$(ENV_$(1)))
	@grep "placed timing" $(BUILD)/$(1)/report.log
endef
$(foreach level,$(LEVELS),$(eval $(call report_rule,$(level))))

# Engine views for the top, one session for each corner
$(ENGINE)/views.inputs: $(ENGINE)/$(OUTPUT_place) flow/write_views.tcl $(call COMMON_INPUTS,t1_engine) FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(ENGINE_VIEWS)/t1_engine.lef: $(ENGINE)/views.inputs
	@mkdir -p $(ENGINE_VIEWS)
	$(foreach corner,$(CORNERS),$(call run_pnr,t1_engine,flow/write_views.tcl,$(ENGINE)/views_$(corner).log,$(THREADS_SMALL),CORNER=$(corner))$(newline))
$(ENGINE_VIEWS)/t1_engine_slow.lib: $(ENGINE_VIEWS)/t1_engine.lef

engine: $(ENGINE)/reports/place_timing.txt $(ENGINE_VIEWS)/t1_engine.lef
engine-route: $(ENGINE)/final.gds $(ENGINE)/reports/route_timing.txt $(ENGINE)/t1_engine.png

# GDS of the routed engine, with the cells' and SRAM's layouts merged
KIT_GDS := $(KIT)/gds/sg13g2_stdcell.gds $(KIT)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
$(ENGINE)/gds.inputs: $(ENGINE)/$(OUTPUT_final) flow/stream_gds.py FORCE
	$(call stamp,$(shell klayout -v))
$(ENGINE)/final.gds: $(ENGINE)/gds.inputs
	@echo "stream: t1_engine"
	@klayout -zz -r flow/stream_gds.py -rd def=$(ENGINE)/final.def -rd out=$@ -rd lyt=$(KIT)/sg13g2.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd gds="$(KIT_GDS)" > $(ENGINE)/stream.log 2>&1 \
	  || { tail -5 $(ENGINE)/stream.log; echo "streaming failed, see $(ENGINE)/stream.log"; exit 1; }
	@tail -1 $(ENGINE)/stream.log

# Hand-off views of the routed engine, one session for each corner
HANDOFF := $(ENGINE)/handoff
$(ENGINE)/handoff.inputs: $(ENGINE)/$(OUTPUT_final) flow/write_handoff.tcl $(call COMMON_INPUTS,t1_engine) FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(HANDOFF)/t1_engine.lef: $(ENGINE)/handoff.inputs
	@mkdir -p $(HANDOFF)
	$(foreach corner,$(CORNERS),$(call run_pnr,t1_engine,flow/write_handoff.tcl,$(ENGINE)/handoff_$(corner).log,$(THREADS_SMALL),CORNER=$(corner))$(newline))
engine-handoff: $(HANDOFF)/t1_engine.lef $(ENGINE)/final.gds

# Routed timing of each mode at the slow and fast corners
$(ENGINE)/route_report.inputs: $(HANDOFF)/t1_engine.lef flow/report_route.tcl $(call COMMON_INPUTS,t1_engine) FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(ENGINE)/reports/route_timing.txt: $(ENGINE)/route_report.inputs
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call run_pnr,t1_engine,flow/report_route.tcl,$(ENGINE)/route_$(mode)_$(corner).log,$(THREADS_SMALL),CORNER=$(corner) MODE=$(mode))$(newline)))
	@cat $(ENGINE)/route_*_*.log | grep "routed timing" | tee $@

# Picture of the routed engine
$(ENGINE)/t1_engine.png: $(ENGINE)/$(OUTPUT_final) flow/save_image.tcl
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ENGINE)/final.def IMAGE_FILE=$@ IMAGE_RESOLUTION=4 \
	  openroad -no_init -no_splash -exit flow/save_image.tcl > $(ENGINE)/image.log 2>&1 \
	  || { tail -5 $(ENGINE)/image.log; exit 1; }
	@tail -1 $(ENGINE)/image.log

top: $(TOP)/reports/place_timing.txt

# Clock tree, routing and fill of the top
$(eval $(call stage_rule,hinterland_t1,cts,$(TOP)/$(OUTPUT_place)))
$(eval $(call stage_rule,hinterland_t1,global_route,$(TOP)/$(OUTPUT_cts)))
$(eval $(call stage_rule,hinterland_t1,antenna,$(TOP)/$(OUTPUT_global_route)))
$(eval $(call stage_rule,hinterland_t1,detail_route,$(TOP)/$(OUTPUT_antenna)))
$(eval $(call stage_rule,hinterland_t1,fill,$(TOP)/$(OUTPUT_detail_route)))
$(eval $(call stage_rule,hinterland_t1,final,$(TOP)/$(OUTPUT_fill)))

# Hand-off views of the routed top, one session for each corner
TOP_HANDOFF := $(TOP)/handoff
$(TOP)/handoff.inputs: $(TOP)/$(OUTPUT_final) flow/write_handoff.tcl $(call COMMON_INPUTS,hinterland_t1) $(TOP_ENGINE_FILES) FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(TOP_HANDOFF)/hinterland_t1.lef: $(TOP)/handoff.inputs
	@mkdir -p $(TOP_HANDOFF)
	$(foreach corner,$(CORNERS),$(call run_pnr,hinterland_t1,flow/write_handoff.tcl,$(TOP)/handoff_$(corner).log,$(THREADS_SMALL),$(ENV_hinterland_t1) CORNER=$(corner))$(newline))

# Routed timing of each mode at the slow and fast corners
$(TOP)/route_report.inputs: $(TOP_HANDOFF)/hinterland_t1.lef flow/report_route.tcl $(call COMMON_INPUTS,hinterland_t1) FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(TOP)/reports/route_timing.txt: $(TOP)/route_report.inputs
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call run_pnr,hinterland_t1,flow/report_route.tcl,$(TOP)/route_$(mode)_$(corner).log,$(THREADS_SMALL),$(ENV_hinterland_t1) CORNER=$(corner) MODE=$(mode))$(newline)))
	@cat $(TOP)/route_*_*.log | grep "routed timing" | tee $@

# GDS of the routed top, with the cells' and the four engines' layouts merged
TOP_GDS_INPUTS := $(KIT)/gds/sg13g2_stdcell.gds $(ENGINE_RESULTS)/final.gds
$(TOP)/gds.inputs: $(TOP)/$(OUTPUT_final) $(TOP_GDS_INPUTS) $(TOP_VIEWS)/t1_engine.lef flow/stream_gds.py FORCE
	$(call stamp,$(shell klayout -v))
$(TOP)/final.gds: $(TOP)/gds.inputs
	@echo "stream: hinterland_t1"
	@klayout -zz -r flow/stream_gds.py -rd def=$(TOP)/final.def -rd out=$@ -rd lyt=$(KIT)/sg13g2.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(TOP_VIEWS)/t1_engine.lef" -rd gds="$(TOP_GDS_INPUTS)" > $(TOP)/stream.log 2>&1 \
	  || { tail -5 $(TOP)/stream.log; echo "streaming failed, see $(TOP)/stream.log"; exit 1; }
	@tail -1 $(TOP)/stream.log

# Picture of the routed top
$(TOP)/hinterland_t1.png: $(TOP)/$(OUTPUT_final) flow/save_image.tcl
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP)/final.def IMAGE_FILE=$@ IMAGE_RESOLUTION=4 \
	  IMAGE_LEFS="$(TOP_VIEWS)/t1_engine.lef" openroad -no_init -no_splash -exit flow/save_image.tcl > $(TOP)/image.log 2>&1 \
	  || { tail -5 $(TOP)/image.log; exit 1; }
	@tail -1 $(TOP)/image.log

top-route: $(TOP)/reports/route_timing.txt $(TOP)/hinterland_t1.png
top-gds: $(TOP)/final.gds
top-handoff: $(TOP_HANDOFF)/hinterland_t1.lef $(TOP)/final.gds

# CI: the engine through global placement and stitching, with its checks
ci-place: $(ENGINE)/$(OUTPUT_scan_stitch)

# CI: the stitched engine netlist against the RTL, through the synthesized one
ci-equivalence: $(ENGINE)/$(OUTPUT_scan_stitch)
	$(call run_engine_equivalence,$(ENGINE)/synth/netlist.v,$(ENGINE)/synth/hints,$(ENGINE)/5_scan_stitch.v)

# CI: every check that runs at a landing, counted by scripts/ci.sh
ci:
	scripts/ci.sh

# Both levels to GDS, their whole sign-offs and the project's own checks
signoff:
	scripts/signoff.sh

# DEFs for the early sign-off of each level
early-defs: $(ENGINE)/$(OUTPUT_scan_stitch) $(TOP)/$(OUTPUT_scan_stitch)
	@ls -l $(ENGINE)/5_scan_stitch.def $(TOP)/5_scan_stitch.def

# Floorplan and scan targets, on the placed levels
check-floorplan: $(ENGINE)/$(OUTPUT_place) $(TOP)/$(OUTPUT_place)
	$(call run_pnr,t1_engine,scripts/check_floorplan.tcl,$(ENGINE)/check_floorplan.log,$(THREADS_SMALL),CHECK_DB=$(ENGINE)/$(OUTPUT_place))
	@grep "floorplan check" $(ENGINE)/check_floorplan.log
	$(call run_pnr,hinterland_t1,scripts/check_floorplan.tcl,$(TOP)/check_floorplan.log,$(THREADS_SMALL),CHECK_DB=$(TOP)/$(OUTPUT_place))
	@grep "floorplan check" $(TOP)/check_floorplan.log

# The same check must fail on a database with a rotated SRAM
FAULT_DIR := $(BUILD)/check_floorplan_fault
check-floorplan-fault: $(ENGINE)/$(OUTPUT_place)
	@mkdir -p $(FAULT_DIR)
	$(call run_pnr,t1_engine,tests/floorplan/rotate_sram.tcl,$(FAULT_DIR)/make_fault.log,$(THREADS_SMALL),FAULT_DB=$(FAULT_DIR)/rotated.odb)
	@if DESIGN=t1_engine LEVEL_DIR=$(ENGINE) CHECK_DB=$(FAULT_DIR)/rotated.odb $(PNR) -threads $(THREADS_SMALL) \
	    scripts/check_floorplan.tcl > $(FAULT_DIR)/check.log 2>&1; then \
	  echo "check_floorplan passed a rotated SRAM"; exit 1; \
	else grep "floorplan check" $(FAULT_DIR)/check.log; echo "check_floorplan caught the rotated SRAM"; fi

# Flat timing across the hierarchy
include scripts/flat.mk

# Kit-update ECO of both levels
include eco/eco.mk

# Functional ECO of both levels, release 1.1
include eco/eco2.mk
include scripts/proofs.mk
include scripts/power_groups.mk
include scripts/power_estimate.mk
include lp/lp.mk
include scripts/proofs_lp.mk

FORCE:

define newline


endef
