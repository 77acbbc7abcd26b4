# Functional ECO of release 1.1

.PHONY: eco2 eco2-src eco2-synth eco2-equivalence eco2-engine eco2-engine-gds eco2-engine-handoff eco2-top eco2-top-gds eco2-top-image

# Patched sources
# The frozen RTL, bench, tests and model stay as they are. The change is a
# patch that applies to a copy of them.
ECO2_SRC := build/eco2/src
ECO2_PATCH := eco/eco2.patch
ECO2_SOURCES := $(shell find rtl tb tests model -type f -not -name '*.pyc' 2>/dev/null | sort)

build/eco2/src.inputs: $(ECO2_PATCH) $(ECO2_SOURCES) FORCE
	$(call stamp,patch)
$(ECO2_SRC)/patched: build/eco2/src.inputs
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@cp -r rtl tb tests model $(ECO2_SRC)/
	@patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO2_PATCH) \
	  || { echo "eco2: $(ECO2_PATCH) does not apply"; exit 1; }
	@echo "eco2: patched copy in $(ECO2_SRC): $$(grep -c '^+++ ' $(ECO2_PATCH)) files changed"
	@touch $@

eco2-src: $(ECO2_SRC)/patched

# Build folders
ECO2_ENGINE := $(BUILD)/t1_engine_eco2
ECO2_TOP := $(BUILD)/hinterland_t1_eco2
ECO2_ENGINE_HANDOFF := $(ECO2_ENGINE)/handoff
ECO2_ENGINE_VIEWS := $(ECO2_ENGINE_HANDOFF)/t1_engine.lef $(foreach corner,$(CORNERS),$(ECO2_ENGINE_HANDOFF)/t1_engine_$(corner).lib)

# Synthesis of the patched engine, with the frozen settings
$(ECO2_ENGINE)/synth.inputs: $(ECO2_SRC)/patched designs/t1_engine_eco2.json tools/synth.tcl $(wildcard constraints/t1_engine/*.sdc) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(THREADS_t1_engine) $(DONT_USE) $(shell sha256sum $(call design_files,t1_engine_eco2) 2>/dev/null))
$(ECO2_ENGINE)/synth/netlist.v: DESIGN_FILE_t1_engine := designs/t1_engine_eco2.json
$(ECO2_ENGINE)/synth/netlist.v: $(ECO2_ENGINE)/synth.inputs
	$(call run_synth,t1_engine,$(ECO2_ENGINE)/synth,constraints/t1_engine/flow.sdc constraints/t1_engine/scan.sdc,$(CELL_LIB_slow) $(SRAM_LIB_slow))

eco2-synth: $(ECO2_ENGINE)/synth/netlist.v

# Functional patch of the engine
# Registers whose next state the RTL change alters are named here; the
# patch script finds and proves the rest, and builds their inputs from the
# patched synthesis, reusing every frozen net that it proves equal.
ECO2_UNIT := u_mq_lane.u_decoder
ECO2_CHANGED := chunk[ code_high[
ECO2_LIBS := $(CELL_LIB_slow) $(SRAM_LIB_slow)
$(ECO2_ENGINE)/patch.inputs: $(ECO2_ENGINE)/synth/netlist.v $(ECO_ENGINE)/final.v eco/functional_patch.py FORCE
	$(call stamp,$(ECO2_UNIT) $(ECO2_CHANGED) $(shell z3 --version))
$(ECO2_ENGINE)/patch.json: $(ECO2_ENGINE)/patch.inputs
	@echo "eco2: functional patch of $(ECO2_UNIT)"
	@python3 eco/functional_patch.py $(foreach lib,$(ECO2_LIBS),--lib $(lib)) --old $(ECO_ENGINE)/final.v \
	  --new $(ECO2_ENGINE)/synth/netlist.v --unit $(ECO2_UNIT) $(foreach name,$(ECO2_CHANGED),--changed '$(name)') \
	  --out $@ > $(ECO2_ENGINE)/patch.log 2>&1 || { tail -5 $(ECO2_ENGINE)/patch.log; rm -f $@; exit 1; }
	@grep -E "registers (change|proved)|rebuilt" $(ECO2_ENGINE)/patch.log

# Engine ECO on the kit-update layout
ECO2_ENV = LEVEL_DIR=$(1) START_DIR=$(2) DERIVED_KIT=$(DERIVED_KIT)
$(ECO2_ENGINE)/eco.inputs: $(ECO_ENGINE)/final.odb $(ECO2_ENGINE)/patch.json eco/eco2.tcl eco/eco2_procs.tcl $(call ECO_COMMON,t1_engine) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(THREADS_t1_engine))
$(ECO2_ENGINE)/final.odb: $(ECO2_ENGINE)/eco.inputs
	$(call run_pnr,t1_engine,eco/eco2.tcl,$(ECO2_ENGINE)/eco.log,$(THREADS_t1_engine),$(call ECO2_ENV,$(ECO2_ENGINE),$(ECO_ENGINE)) PATCH_FILE=$(ECO2_ENGINE)/patch.tcl)
	@grep -E "^eco2: (start|created|removed|round|against|.*chained)" $(ECO2_ENGINE)/eco.log

eco2-engine: $(ECO2_ENGINE)/final.odb $(ECO2_ENGINE)/reports/eco_timing.txt

# Timing of the engine ECO in each mode at the slow and fast corners
$(ECO2_ENGINE)/report.inputs: $(ECO2_ENGINE)/final.odb eco/report.tcl $(call ECO_COMMON,t1_engine) FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(ECO2_ENGINE)/reports/eco_timing.txt: $(ECO2_ENGINE)/report.inputs
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call run_pnr,t1_engine,eco/report.tcl,$(ECO2_ENGINE)/report_$(mode)_$(corner).log,$(THREADS_SMALL),$(call ECO2_ENV,$(ECO2_ENGINE),$(ECO_ENGINE)) CORNER=$(corner) MODE=$(mode))$(newline)))
	@cat $(ECO2_ENGINE)/report_*_*.log | grep "eco timing" | tee $@

# GDS of the engine ECO, with the cells' and SRAM's layouts merged
$(ECO2_ENGINE)/gds.inputs: $(ECO2_ENGINE)/final.odb flow/stream_gds.py FORCE
	$(call stamp,$(shell klayout -v))
$(ECO2_ENGINE)/final.gds: $(ECO2_ENGINE)/gds.inputs
	@echo "stream: t1_engine functional ECO"
	@klayout -zz -r flow/stream_gds.py -rd def=$(ECO2_ENGINE)/final.def -rd out=$@ -rd lyt=$(KIT)/sg13g2.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd gds="$(KIT_GDS)" > $(ECO2_ENGINE)/stream.log 2>&1 \
	  || { tail -5 $(ECO2_ENGINE)/stream.log; echo "streaming failed, see $(ECO2_ENGINE)/stream.log"; exit 1; }
	@tail -1 $(ECO2_ENGINE)/stream.log

eco2-engine-gds: $(ECO2_ENGINE)/final.gds

# Hand-off views of the engine ECO, one session for each corner
$(ECO2_ENGINE)/handoff.inputs: $(ECO2_ENGINE)/final.odb eco/write_handoff.tcl $(call ECO_COMMON,t1_engine) FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(ECO2_ENGINE_HANDOFF)/t1_engine.lef: $(ECO2_ENGINE)/handoff.inputs
	@mkdir -p $(ECO2_ENGINE_HANDOFF)
	$(foreach corner,$(CORNERS),$(call run_pnr,t1_engine,eco/write_handoff.tcl,$(ECO2_ENGINE)/handoff_$(corner).log,$(THREADS_SMALL),$(call ECO2_ENV,$(ECO2_ENGINE),$(ECO_ENGINE)) CORNER=$(corner))$(newline))
$(filter-out $(ECO2_ENGINE_HANDOFF)/t1_engine.lef,$(ECO2_ENGINE_VIEWS)): $(ECO2_ENGINE_HANDOFF)/t1_engine.lef

eco2-engine-handoff: $(ECO2_ENGINE_HANDOFF)/t1_engine.lef $(ECO2_ENGINE)/final.gds

# Top ECO against the new engine's views
ECO2_TOP_ENV = ENGINE_VIEWS=$(ECO2_ENGINE_HANDOFF)
$(ECO2_TOP)/eco.inputs: $(ECO_TOP)/final.odb $(ECO2_ENGINE_VIEWS) eco/eco2_top.tcl eco/eco2_procs.tcl $(call ECO_COMMON,hinterland_t1) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(THREADS_hinterland_t1))
$(ECO2_TOP)/final.odb: $(ECO2_TOP)/eco.inputs
	$(call run_pnr,hinterland_t1,eco/eco2_top.tcl,$(ECO2_TOP)/eco.log,$(THREADS_hinterland_t1),$(call ECO2_ENV,$(ECO2_TOP),$(ECO_TOP)) $(ECO2_TOP_ENV))
	@grep -E "^eco2: (start|the top|round|against)" $(ECO2_TOP)/eco.log

$(ECO2_TOP)/report.inputs: $(ECO2_TOP)/final.odb $(ECO2_ENGINE_VIEWS) eco/report.tcl $(call ECO_COMMON,hinterland_t1) FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(ECO2_TOP)/reports/eco_timing.txt: $(ECO2_TOP)/report.inputs
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call run_pnr,hinterland_t1,eco/report.tcl,$(ECO2_TOP)/report_$(mode)_$(corner).log,$(THREADS_SMALL),$(call ECO2_ENV,$(ECO2_TOP),$(ECO_TOP)) $(ECO2_TOP_ENV) CORNER=$(corner) MODE=$(mode))$(newline)))
	@cat $(ECO2_TOP)/report_*_*.log | grep "eco timing" | tee $@

eco2-top: $(ECO2_TOP)/final.odb $(ECO2_TOP)/reports/eco_timing.txt

# GDS of the top ECO, with the cells' and the engine ECO's layouts merged
ECO2_TOP_GDS_INPUTS := $(KIT)/gds/sg13g2_stdcell.gds $(ECO2_ENGINE)/final.gds
$(ECO2_TOP)/gds.inputs: $(ECO2_TOP)/final.odb $(ECO2_TOP_GDS_INPUTS) $(ECO2_ENGINE_HANDOFF)/t1_engine.lef flow/stream_gds.py FORCE
	$(call stamp,$(shell klayout -v))
$(ECO2_TOP)/final.gds: $(ECO2_TOP)/gds.inputs
	@echo "stream: hinterland_t1 functional ECO"
	@klayout -zz -r flow/stream_gds.py -rd def=$(ECO2_TOP)/final.def -rd out=$@ -rd lyt=$(KIT)/sg13g2.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(ECO2_ENGINE_HANDOFF)/t1_engine.lef" -rd gds="$(ECO2_TOP_GDS_INPUTS)" \
	  > $(ECO2_TOP)/stream.log 2>&1 \
	  || { tail -5 $(ECO2_TOP)/stream.log; echo "streaming failed, see $(ECO2_TOP)/stream.log"; exit 1; }
	@tail -1 $(ECO2_TOP)/stream.log

eco2-top-gds: $(ECO2_TOP)/final.gds

# Pictures of both ECO levels
$(ECO2_ENGINE)/t1_engine.png: $(ECO2_ENGINE)/final.odb flow/save_image.tcl
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO2_ENGINE)/final.def IMAGE_FILE=$@ IMAGE_RESOLUTION=4 \
	  openroad -no_init -no_splash -exit flow/save_image.tcl > $(ECO2_ENGINE)/image.log 2>&1 \
	  || { tail -5 $(ECO2_ENGINE)/image.log; exit 1; }
$(ECO2_TOP)/hinterland_t1.png: $(ECO2_TOP)/final.odb flow/save_image.tcl
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO2_TOP)/final.def IMAGE_FILE=$@ IMAGE_RESOLUTION=4 \
	  IMAGE_LEFS="$(ECO2_ENGINE_HANDOFF)/t1_engine.lef" openroad -no_init -no_splash -exit flow/save_image.tcl > $(ECO2_TOP)/image.log 2>&1 \
	  || { tail -5 $(ECO2_TOP)/image.log; exit 1; }

eco2-top-image: $(ECO2_ENGINE)/t1_engine.png $(ECO2_TOP)/hinterland_t1.png

eco2: eco2-engine eco2-engine-handoff eco2-top eco2-top-gds

# Equivalence of the engine ECO
# Sign-off's own comparison pairs the registers and starts from any state,
# and this proof from reset stands beside it.
eco2-equivalence: EQ_DIR = $(ECO2_ENGINE)/equivalence
eco2-equivalence: DESIGN_FILE_t1_engine := designs/t1_engine_eco2.json
eco2-equivalence: $(ECO2_ENGINE)/final.odb
	$(call run_eco2_equivalence,$(ECO2_ENGINE)/synth/netlist.v,$(ECO2_ENGINE)/synth/hints,$(ECO2_ENGINE)/final.v)
