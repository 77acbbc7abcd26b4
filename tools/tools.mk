# Tool commands

# Synthesis, layout and equivalence
SYNTH := gatesyn
PNR := laypnr -no_init -no_splash -exit
EQCHECK := eqcheck
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null; laypnr -version 2>/dev/null; eqcheck --version 2>/dev/null)

# Messages that fail a layout stage
# STA-0363 to STA-0368 name an object that a constraint did not find, and
# STA-0471 an exception left with nothing to act on.
PNR_FAIL_MESSAGES := STA-036[3-8]|STA-0471

# Run synthesis: level, output folder, constraints, libraries, blackboxes
define run_synth
	@mkdir -p $(2)
	@echo "synthesis: $(1)"
	@DESIGN=$(1) SYNTH_DIR=$(2) RTL_FILES="$(call design_files,$(1))" SYNTH_SDC="$(3)" \
	  SYNTH_LIBS="$(4)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(6)" SYNTH_BLACKBOXES="$(5)" \
	  DONT_USE="$(DONT_USE)" THREADS=$(THREADS_$(1)) FLOW_STEP=synthesis \
	  $(SYNTH) tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; echo "synthesis of $(1) failed, see $(2)/synth.log"; exit 1; }
	@grep -E "FLOW-040|SEQ-011" $(2)/synth.log
endef

# Hooks that hold the layout tool's own commands
PNR_HOOKS := ROUTED_REPAIR_HOOK=tools/routed_repair.tcl EXTRACTION_HOOK=tools/extraction.tcl

# Run a layout script: level, script, log, threads, extra environment
define run_pnr
	@echo "layout: $(1) $(notdir $(2))"
	@DESIGN=$(1) LEVEL_DIR=$(BUILD)/$(1) $(PNR_HOOKS) $(5) $(PNR) -threads $(4) $(2) > $(3) 2>&1 \
	  || { tail -20 $(3); echo "$(notdir $(2)) failed on $(1), see $(3)"; exit 1; }
	@if grep -E "$(PNR_FAIL_MESSAGES)" $(3); then echo "$(notdir $(2)) on $(1): a constraint matches nothing, see $(3)"; exit 1; fi
endef

# Equivalence of the engine netlists
# The checker refuses links and inputs in its own folder, so each job runs in
# the real folder with its inputs one level down. Scan outputs are taken off
# both sides, and scan_en and test_mode are held low.
# The RTL reads some arrays past their end (SV-276), where the netlist may
# hold any value, so the RTL job lets such an x take any value (golden_x:
# dont_care); with x free it can never close. The stitched job runs with
# control_rule: off, because the scan data pins give registers readers that
# the synthesized netlist lacks, which carry nothing while scan_en is low.
EQ_DIR = $(BUILD)/t1_engine/equivalence

# Write the RTL as the checker's reference
define equivalence_reference
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/reference
	@echo "equivalence: t1_engine reference"
	@$(SYNTH) ref --top t1_engine --lib $(CELL_LIB_slow) --lib $(SRAM_LIB_slow) --remove-port scan_out \
	  --findings $(EQ_DIR)/reference/findings.txt -o $(EQ_DIR)/reference/reference.v -y rtl +libext+.sv \
	  $(call design_files,t1_engine) > $(EQ_DIR)/reference/reference.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/reference/reference.log; exit 1; }
endef

# Run one job: name, job file, golden, candidate, hints or nothing
# The exit code goes to the job's status file, for the caller to judge.
define equivalence_job
	@mkdir -p $(EQ_DIR)/$(1)/inputs
	@python3 tools/drop_ports.py scan_out < $(3) > $(EQ_DIR)/$(1)/inputs/reference.v
	@python3 tools/drop_ports.py scan_out < $(4) > $(EQ_DIR)/$(1)/inputs/netlist.v
	@cp $(EQ_DIR)/reference/reference.v.boxes $(EQ_DIR)/$(1)/inputs/
	$(if $(5),@cp -r $(5) $(EQ_DIR)/$(1)/inputs/hints)
	@sed -e "s|@CELL_LIB@|$(CELL_LIB_slow)|; s|@SRAM_LIB@|$(SRAM_LIB_slow)|" $(2) > $(EQ_DIR)/$(1)/job.yaml
	@echo "equivalence: $(1), $(notdir $(4)) against $(notdir $(3))"
	@cd "$$(realpath $(EQ_DIR)/$(1))" || exit 1; start=$$(date +%s); \
	  $(EQCHECK) --config job.yaml > check.log 2>&1; status=$$?; \
	  echo $$status > status; grep -E "Verdict|diagnosis|Found difference for" check.log | cut -c 1-400; \
	  [ $$status -ne 2 ] || python3 -c 'import json; print(json.load(open("report.json"))["hints"][:400])' 2>/dev/null; \
	  echo "equivalence: $(1) ended with exit $$status after $$(( $$(date +%s) - start )) s"
endef

# Prove a candidate equal to a golden: name, job file, golden, candidate, hints
# Only exit 0 passes; exit 2 is no answer, never a pass.
define run_equivalence
	$(call equivalence_job,$(1),$(2),$(3),$(4),$(5))
	@if [ "$$(cat $(EQ_DIR)/$(1)/status)" != 0 ]; then \
	  echo "equivalence: $(1) failed, see $(EQ_DIR)/$(1)/check.log"; exit 1; fi
endef

# The same job on a copy with one gate changed must find the difference (exit 1)
define run_equivalence_fault
	@python3 tests/equivalence/plant_fault.py $(4) $(EQ_DIR)/$(1).v
	$(call equivalence_job,$(1),$(2),$(3),$(EQ_DIR)/$(1).v)
	@if [ "$$(cat $(EQ_DIR)/$(1)/status)" != 1 ]; then \
	  echo "equivalence: $(1) did not find the planted fault, see $(EQ_DIR)/$(1)/check.log"; exit 1; \
	else echo "equivalence: $(1) found the planted fault"; fi
endef

# Prove the stitched engine equal to the RTL: synthesized netlist, its hints,
# stitched netlist
# The stitched netlist is compared register by register with the synthesized
# one, which is compared with the RTL under the hints of its synthesis.
define run_engine_equivalence
	$(call equivalence_reference)
	$(call run_equivalence,stitched,tools/eqcheck_stitch.yaml,$(1),$(3))
	$(call run_equivalence_fault,stitched_fault,tools/eqcheck_stitch.yaml,$(1),$(3))
	$(call run_equivalence,synthesized,tools/eqcheck_engine.yaml,$(EQ_DIR)/reference/reference.v,$(1),$(2))
endef

# Prove the functional ECO's engine: patched synthesized netlist, its hints,
# layout netlist
# The layout is compared with the patched synthesis from reset, with a planted
# fault that must be found, and the patched synthesis with the patched RTL.
define run_eco2_equivalence
	$(call equivalence_reference)
	$(call run_equivalence,layout,tools/eqcheck_eco2.yaml,$(1),$(3))
	$(call run_equivalence_fault,layout_fault,tools/eqcheck_eco2.yaml,$(1),$(3))
	$(call run_equivalence,synthesized,tools/eqcheck_engine.yaml,$(EQ_DIR)/reference/reference.v,$(1),$(2))
endef
