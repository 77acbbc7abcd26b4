# Four-state reset simulation

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(ROOT)/tools/sim.mk

SHELL := /bin/bash
HERE := $(ROOT)/tests/xreset
SIM_BUILD ?= $(ROOT)/build/sim/xreset
BUILD := $(SIM_BUILD)
FLOW := $(ROOT)/build/flow

# Sources and netlists
DESIGN_FILES := $(shell cd $(ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ENGINE_NETLIST ?= $(FLOW)/t1_engine/final.v
TOP_NETLIST ?= $(firstword $(wildcard $(FLOW)/hinterland_t1/final.v) $(FLOW)/hinterland_t1/5_scan_stitch.v)

# Kit models, read in place
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
MODELS := $(CELL_MODELS) $(SRAM_MODELS)

.PHONY: all rtl netlist fault fault-register fault-unconnected

all: rtl netlist fault

# Fail at once on a missing input, since a run without it proves nothing
define need
	@for file in $(1); do [ -f "$$file" ] || { echo "xreset: $$file is missing"; exit 1; }; done
endef

# Run the testbench: name, command, files
# The exit code and the verdict line are left in the folder for the caller.
define run
	@mkdir -p $(BUILD)/$(1)
	@echo "xreset: running $(1)"
	@start=$$(date +%s); \
	  $(call run_sim,$(2),tb_xreset,$(HERE),$(MODELS) $(3) $(HERE)/tb_xreset.sv +cases=$(ROOT)/tests/cases,$(BUILD)/$(1)/sim.log); \
	  echo $$? > $(BUILD)/$(1)/status; \
	  grep -E "^xreset:|^X" $(BUILD)/$(1)/sim.log; \
	  echo "xreset: $(1) ran $$(( $$(date +%s) - start )) s, exit $$(cat $(BUILD)/$(1)/status)"
endef

# Pass only on exit 0 with the verdict line
define judge
	@if [ "$$(cat $(BUILD)/$(1)/status)" = 0 ] && grep -q "^XRESET PASS" $(BUILD)/$(1)/sim.log; then \
	  echo "xreset: $(1) PASS"; \
	else grep "^ERROR" $(BUILD)/$(1)/sim.log | head -5; echo "xreset: $(1) FAIL, see $(BUILD)/$(1)/sim.log"; exit 1; fi
endef

# A copy with one reset fault must fail on an unknown control output
define judge_fault
	@if [ "$$(cat $(BUILD)/$(1)/status)" = 0 ] || grep -q "^XRESET PASS" $(BUILD)/$(1)/sim.log; then \
	  echo "xreset: $(1) FAIL, the fault was not caught"; exit 1; fi
	@grep -q "output unknown" $(BUILD)/$(1)/sim.log \
	  || { echo "xreset: $(1) FAIL, the run failed without an unknown output"; exit 1; }
	@echo "xreset: $(1) PASS, the unknown output was caught"
endef

rtl:
	$(call need,$(MODELS))
	$(call run,rtl,$(SIM_RTL),$(addprefix $(ROOT)/,$(DESIGN_FILES)))
	$(call judge,rtl)

netlist:
	$(call need,$(ENGINE_NETLIST) $(TOP_NETLIST) $(MODELS))
	@echo "xreset: netlists $(TOP_NETLIST) and $(ENGINE_NETLIST)"
	$(call run,netlist,$(SIM_NETLIST),$(ENGINE_NETLIST) $(TOP_NETLIST))
	$(call judge,netlist)

fault: fault-register fault-unconnected

# Replace a design file by its faulty copy where one stands in the folder
faulty_files = $$(for file in $(DESIGN_FILES); do \
  if [ -f $(BUILD)/$(1)/$${file\#\#*/} ]; then echo $(BUILD)/$(1)/$${file\#\#*/}; else echo $(ROOT)/$$file; fi; done)

fault-register fault-unconnected: fault-%:
	$(call need,$(MODELS))
	@rm -rf $(BUILD)/fault_$* && mkdir -p $(BUILD)/fault_$*
	@cd $(ROOT) && python3 $(HERE)/plant_fault.py $* $(BUILD)/fault_$*
	$(call run,fault_$*,$(SIM_RTL),$(call faulty_files,fault_$*))
	$(call judge_fault,fault_$*)
