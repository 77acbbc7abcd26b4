# Kit-update ECO of both levels

.PHONY: eco eco-engine eco-engine-gds eco-engine-handoff eco-top eco-top-gds eco-top-image

# Frozen layouts
# The ECO starts from each level's routed database as the frozen flow leaves
# it, and reads the wire values, extraction rules and banned cells that make
# kit derives (DERIVED_KIT).
ECO_FROZEN_ENGINE ?= $(BUILD)/t1_engine
ECO_FROZEN_TOP ?= $(BUILD)/hinterland_t1

# ECO build folders
ECO_ENGINE := $(BUILD)/t1_engine_eco
ECO_TOP := $(BUILD)/hinterland_t1_eco
ECO_ENGINE_HANDOFF := $(ECO_ENGINE)/handoff
ECO_ENGINE_VIEWS := $(ECO_ENGINE_HANDOFF)/t1_engine.lef $(foreach corner,$(CORNERS),$(ECO_ENGINE_HANDOFF)/t1_engine_$(corner).lib)

ECO_COMMON = eco/common.tcl eco/config_$(1).tcl $(COMMON_INPUTS) $(DERIVED_KIT_FILES)
ECO_ENV = LEVEL_DIR=$(ECO_$(1)) FROZEN_DIR=$(ECO_FROZEN_$(1)) DERIVED_KIT=$(DERIVED_KIT)

# Run the ECO of one level: level, level's key, extra environment
define run_eco
	@mkdir -p $(ECO_$(2))
	$(call run_pnr,$(1),eco/eco.tcl,$(ECO_$(2))/eco.log,$(THREADS_$(1)),$(call ECO_ENV,$(2)) $(3))
	@grep -E "^eco: (frozen|round|replaced|against)" $(ECO_$(2))/eco.log
endef

# Time one level in each mode at the slow and fast corners, one corner a session
define report_eco
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call run_pnr,$(1),eco/report.tcl,$(ECO_$(2))/report_$(mode)_$(corner).log,$(THREADS_SMALL),$(call ECO_ENV,$(2)) $(3) CORNER=$(corner) MODE=$(mode))$(newline)))
	@cat $(ECO_$(2))/report_*_*.log | grep "eco timing" > $(ECO_$(2))/reports/eco_timing.new; \
	  cat $(ECO_$(2))/reports/eco_timing.new; [ "$$(wc -l < $(ECO_$(2))/reports/eco_timing.new)" -eq 4 ] \
	  || { echo "eco timing: $(1): a report is missing"; exit 1; }
	@mv $(ECO_$(2))/reports/eco_timing.new $(ECO_$(2))/reports/eco_timing.txt
	@python3 scripts/count_banned.py --max 0 $(ECO_$(2))/final.def > $(ECO_$(2))/reports/banned.txt; \
	  status=$$?; cat $(ECO_$(2))/reports/banned.txt; exit $$status
endef

# Engine ECO
$(ECO_ENGINE)/eco.inputs: $(ECO_FROZEN_ENGINE)/$(OUTPUT_final) eco/eco.tcl $(call ECO_COMMON,t1_engine) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(THREADS_t1_engine))
$(ECO_ENGINE)/final.odb: $(ECO_ENGINE)/eco.inputs
	$(call run_eco,t1_engine,ENGINE)

$(ECO_ENGINE)/report.inputs: $(ECO_ENGINE)/final.odb eco/report.tcl $(call ECO_COMMON,t1_engine) FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(ECO_ENGINE)/reports/eco_timing.txt: $(ECO_ENGINE)/report.inputs
	$(call report_eco,t1_engine,ENGINE)

eco-engine: $(ECO_ENGINE)/final.odb $(ECO_ENGINE)/reports/eco_timing.txt

# GDS of the engine ECO, with the cells' and SRAM's layouts merged
$(ECO_ENGINE)/gds.inputs: $(ECO_ENGINE)/final.odb flow/stream_gds.py FORCE
	$(call stamp,$(shell klayout -v))
$(ECO_ENGINE)/final.gds: $(ECO_ENGINE)/gds.inputs
	@echo "stream: t1_engine ECO"
	@klayout -zz -r flow/stream_gds.py -rd def=$(ECO_ENGINE)/final.def -rd out=$@ -rd lyt=$(KIT)/sg13g2.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd gds="$(KIT_GDS)" > $(ECO_ENGINE)/stream.log 2>&1 \
	  || { tail -5 $(ECO_ENGINE)/stream.log; echo "streaming failed, see $(ECO_ENGINE)/stream.log"; exit 1; }
	@tail -1 $(ECO_ENGINE)/stream.log

eco-engine-gds: $(ECO_ENGINE)/final.gds

# Hand-off views of the engine ECO, one session for each corner
$(ECO_ENGINE)/handoff.inputs: $(ECO_ENGINE)/final.odb eco/write_handoff.tcl $(call ECO_COMMON,t1_engine) FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(ECO_ENGINE_HANDOFF)/t1_engine.lef: $(ECO_ENGINE)/handoff.inputs
	@mkdir -p $(ECO_ENGINE_HANDOFF)
	$(foreach corner,$(CORNERS),$(call run_pnr,t1_engine,eco/write_handoff.tcl,$(ECO_ENGINE)/handoff_$(corner).log,$(THREADS_SMALL),$(call ECO_ENV,ENGINE) CORNER=$(corner))$(newline))
$(filter-out $(ECO_ENGINE_HANDOFF)/t1_engine.lef,$(ECO_ENGINE_VIEWS)): $(ECO_ENGINE_HANDOFF)/t1_engine.lef

eco-engine-handoff: $(ECO_ENGINE_HANDOFF)/t1_engine.lef $(ECO_ENGINE)/final.gds

# Top ECO, timed against the engine ECO's views
ECO_TOP_ENV = ENGINE_VIEWS=$(ECO_ENGINE_HANDOFF)
$(ECO_TOP)/eco.inputs: $(ECO_FROZEN_TOP)/$(OUTPUT_final) $(ECO_ENGINE_VIEWS) eco/eco.tcl $(call ECO_COMMON,hinterland_t1) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(THREADS_hinterland_t1))
$(ECO_TOP)/final.odb: $(ECO_TOP)/eco.inputs
	$(call run_eco,hinterland_t1,TOP,$(ECO_TOP_ENV))

$(ECO_TOP)/report.inputs: $(ECO_TOP)/final.odb $(ECO_ENGINE_VIEWS) eco/report.tcl $(call ECO_COMMON,hinterland_t1) FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(ECO_TOP)/reports/eco_timing.txt: $(ECO_TOP)/report.inputs
	$(call report_eco,hinterland_t1,TOP,$(ECO_TOP_ENV))

eco-top: $(ECO_TOP)/final.odb $(ECO_TOP)/reports/eco_timing.txt

# GDS of the top ECO, with the cells' and the engine ECO's layouts merged
ECO_TOP_GDS_INPUTS := $(KIT)/gds/sg13g2_stdcell.gds $(ECO_ENGINE)/final.gds
$(ECO_TOP)/gds.inputs: $(ECO_TOP)/final.odb $(ECO_TOP_GDS_INPUTS) $(ECO_ENGINE_HANDOFF)/t1_engine.lef flow/stream_gds.py FORCE
	$(call stamp,$(shell klayout -v))
$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.inputs
	@echo "stream: hinterland_t1 ECO"
	@klayout -zz -r flow/stream_gds.py -rd def=$(ECO_TOP)/final.def -rd out=$@ -rd lyt=$(KIT)/sg13g2.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(ECO_ENGINE_HANDOFF)/t1_engine.lef" -rd gds="$(ECO_TOP_GDS_INPUTS)" \
	  > $(ECO_TOP)/stream.log 2>&1 \
	  || { tail -5 $(ECO_TOP)/stream.log; echo "streaming failed, see $(ECO_TOP)/stream.log"; exit 1; }
	@tail -1 $(ECO_TOP)/stream.log

eco-top-gds: $(ECO_TOP)/final.gds

eco: eco-engine eco-engine-handoff eco-top eco-top-gds

# Picture of the top ECO
$(ECO_TOP)/hinterland_t1.png: $(ECO_TOP)/final.odb flow/save_image.tcl
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_TOP)/final.def IMAGE_FILE=$@ IMAGE_RESOLUTION=4 \
	  IMAGE_LEFS="$(ECO_ENGINE_HANDOFF)/t1_engine.lef" openroad -no_init -no_splash -exit flow/save_image.tcl > $(ECO_TOP)/image.log 2>&1 \
	  || { tail -5 $(ECO_TOP)/image.log; exit 1; }
	@tail -1 $(ECO_TOP)/image.log

eco-top-image: $(ECO_TOP)/hinterland_t1.png
