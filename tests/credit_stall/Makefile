# Output credit stall simulation

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(ROOT)/tools/sim.mk

SHELL := /bin/bash
HERE := $(ROOT)/tests/credit_stall
SIM_BUILD ?= $(ROOT)/build/credit_stall
BUILD := $(SIM_BUILD)
PYTHON ?= python3
SEED ?= 1
HOLD ?= 2000
LINGER ?= 8

# Kit models, read in place
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

# Sources of each level, made by the top Makefile's eco2-src and lp-src
LP_SOURCE := $(ROOT)/build/lp/src
ECO2_SOURCE := $(ROOT)/build/eco2/src
design_files = $(addprefix $(ROOT)/,$(shell cd $(ROOT) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))'))

.PHONY: all lp eco2 fault fault-late fault-early verilator clean

all: lp eco2 fault verilator

# Fail at once on a missing input, since a run without it proves nothing
define need
	@for file in $(1); do [ -f "$$file" ] || { echo "credit stall: $$file is missing, run make eco2-src lp-src"; exit 1; }; done
endef

# Run the bench: name, file list, case folder, extra options, idle credits (6 unless given)
# The exit code, the run time and the log are left in the run's folder.
define simulate
	@mkdir -p $(BUILD)/$(1)
	@echo "credit stall: running $(1), seed $(SEED)"
	@start=$$(date +%s); \
	  $(call run_sim,$(SIM_RTL) $(4),tb_credit_stall,$(HERE),$(MODELS) -f $(2) $(HERE)/tb_credit_stall.sv \
	    +cases=$(3) +seed=$(SEED) +hold=$(HOLD) +credits=$(or $(5),6),$(BUILD)/$(1)/sim.log); \
	  echo $$? > $(BUILD)/$(1)/status; \
	  echo $$(( $$(date +%s) - start )) > $(BUILD)/$(1)/seconds; \
	  grep -E "^credit stall|^ERROR" $(BUILD)/$(1)/sim.log; \
	  echo "credit stall: $(1) ran $$(cat $(BUILD)/$(1)/seconds) s, exit $$(cat $(BUILD)/$(1)/status)"
endef

# Pass only on exit 0 with the verdict line and no error
define judge
	@if [ "$$(cat $(BUILD)/$(1)/status)" = 0 ] && grep -q "^credit stall bench: PASS" $(BUILD)/$(1)/sim.log \
	    && ! grep -q "^ERROR" $(BUILD)/$(1)/sim.log; then \
	  echo "credit stall: $(1) PASS"; \
	else echo "credit stall: $(1) FAIL, see $(BUILD)/$(1)/sim.log"; exit 1; fi
endef

# A planted fault must fail the run with a hang or a wrong beat: name, phase that must pass first
define judge_fault
	@if [ "$$(cat $(BUILD)/$(1)/status)" = 0 ] || grep -q "^credit stall bench: PASS" $(BUILD)/$(1)/sim.log; then \
	  echo "credit stall: $(1) FAIL, the fault was not caught"; exit 1; fi
	@grep -qE "credit stall: .*(: hang, |beat [0-9]+: got )" $(BUILD)/$(1)/sim.log \
	  || { echo "credit stall: $(1) FAIL, the run failed without a hang or a wrong beat"; exit 1; }
	@if [ -n "$(2)" ] && ! grep -q "^credit stall: $(2) done" $(BUILD)/$(1)/sim.log; then \
	  echo "credit stall: $(1) FAIL, phase $(2) did not pass before the fault showed"; exit 1; fi
	@echo "credit stall fault: caught ($(1), $$(grep -m1 -oE '(hang|beat [0-9]+: got)[^,]*' $(BUILD)/$(1)/sim.log))"
endef

# File list of a level
$(BUILD)/%.f: $(ROOT)/designs/hinterland_t1_%.json
	@mkdir -p $(BUILD)
	@printf '%s\n' $(call design_files,hinterland_t1_$*) > $@

lp: $(BUILD)/lp.f
	$(call need,$(MODELS) $(call design_files,hinterland_t1_lp) $(LP_SOURCE)/tests/cases/basic.cs.hex)
	$(call simulate,lp,$(BUILD)/lp.f,$(LP_SOURCE)/tests/cases)
	$(call judge,lp)

eco2: $(BUILD)/eco2.f
	$(call need,$(MODELS) $(call design_files,hinterland_t1_eco2) $(ECO2_SOURCE)/tests/cases/basic.cs.hex)
	$(call simulate,eco2,$(BUILD)/eco2.f,$(ECO2_SOURCE)/tests/cases,,4)
	$(call judge,eco2)

fault: fault-late fault-early

# The derivative with the drain's credit count behind a branch gate. The late gate
# stays open for the credit round trip with cf_ready high, so only a stall finds it,
# and the open phase must pass first. The early gate closes one cycle after the
# block's last beat.
fault-late: LINGER := 8
fault-early: LINGER := 0
fault-late: FAULT_PHASE := open basic
fault-early: FAULT_PHASE :=

fault-late fault-early: fault-%:
	$(call need,$(MODELS) $(call design_files,hinterland_t1_lp) $(LP_SOURCE)/tests/cases/basic.cs.hex)
	@rm -rf $(BUILD)/fault_$* && mkdir -p $(BUILD)/fault_$*
	@cd $(ROOT) && $(PYTHON) $(HERE)/plant_fault.py designs/hinterland_t1_lp.json $(BUILD)/fault_$*/rtl \
	  --linger $(LINGER) --list $(BUILD)/fault_$*/files.f
	$(call simulate,fault_$*,$(BUILD)/fault_$*/files.f,$(LP_SOURCE)/tests/cases)
	$(call judge_fault,fault_$*,$(FAULT_PHASE))

# The derivative in Verilator, two-state, with the repository's clock gate model in
# place of the kit's, whose primitives Verilator does not read
VERILATOR ?= verilator
VERILATOR_MODELS := $(ROOT)/tests/unit/top/sg13g2_slgcp_1.sv \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

verilator: $(BUILD)/lp.f
	$(call need,$(VERILATOR_MODELS) $(call design_files,hinterland_t1_lp) $(LP_SOURCE)/tests/cases/basic.cs.hex)
	@mkdir -p $(BUILD)/verilator
	@echo "credit stall: building verilator"
	@$(VERILATOR) --binary --timing -j 4 --top-module tb_credit_stall -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --Mdir $(BUILD)/verilator/obj $(VERILATOR_MODELS) -f $(BUILD)/lp.f $(HERE)/tb_credit_stall.sv \
	  > $(BUILD)/verilator/build.log 2>&1 || { tail -20 $(BUILD)/verilator/build.log; echo "credit stall: verilator FAIL, the build failed"; exit 1; }
	@echo "credit stall: running verilator, seed $(SEED)"
	@start=$$(date +%s); \
	  $(BUILD)/verilator/obj/Vtb_credit_stall +cases=$(LP_SOURCE)/tests/cases +seed=$(SEED) +hold=$(HOLD) +credits=6 \
	    > $(BUILD)/verilator/sim.log 2>&1; \
	  echo $$? > $(BUILD)/verilator/status; \
	  grep -E "^credit stall|^%Error" $(BUILD)/verilator/sim.log; \
	  echo "credit stall: verilator ran $$(( $$(date +%s) - start )) s, exit $$(cat $(BUILD)/verilator/status)"
	@if [ "$$(cat $(BUILD)/verilator/status)" = 0 ] && grep -q "^credit stall bench: PASS" $(BUILD)/verilator/sim.log \
	    && ! grep -q "^%Error" $(BUILD)/verilator/sim.log; then \
	  echo "credit stall: verilator PASS"; \
	else echo "credit stall: verilator FAIL, see $(BUILD)/verilator/sim.log"; exit 1; fi

clean:
	rm -rf $(BUILD)
