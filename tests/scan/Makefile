# Scan shift simulation

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(ROOT)/tools/sim.mk

HERE := $(ROOT)/tests/scan
SIM_BUILD ?= $(ROOT)/build/sim/scan
BUILD := $(SIM_BUILD)
FLOW := $(ROOT)/build/flow

# Netlists
# The top takes its routed netlist once there is one, else its stitched one.
ENGINE_NETLIST ?= $(FLOW)/t1_engine/final.v
TOP_NETLIST ?= $(firstword $(wildcard $(FLOW)/hinterland_t1/final.v) $(FLOW)/hinterland_t1/5_scan_stitch.v)

# Kit models, read in place
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
MODELS := $(CELL_MODELS) $(SRAM_MODELS)

.PHONY: all engine top fault fault-broken fault-scan-enable

all: engine top fault

# Fail at once on a missing input, since a run without it proves nothing
define need
	@for file in $(1); do [ -f "$$file" ] || { echo "scan: $$file is missing"; exit 1; }; done
endef

# Trace a netlist's chains: netlist, top, folder, block options
define trace
	@mkdir -p $(3)
	@python3 $(HERE)/trace_chains.py $(1) --top $(2) $(4) --json $(3)/chains.json --header $(3)/chains.svh \
	  | tee $(3)/trace.log; exit $${PIPESTATUS[0]}
endef

# Shift through every chain: testbench top, folder, netlists
define shift
	@echo "scan: shifting $(1) in $(2)"
	@start=$$(date +%s); \
	  $(call run_sim,$(SIM_NETLIST) $(SHIFT_DEFINES),$(1),$(2),$(MODELS) $(3) $(HERE)/scan_chain_check.sv $(HERE)/$(1).sv,$(2)/sim.log); \
	  status=$$?; grep "^scan:" $(2)/sim.log; \
	  echo "scan: $(1) ran $$(( $$(date +%s) - start )) s, exit $$status"; \
	  if [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(2)/sim.log; then echo "scan: $(1) PASS"; \
	  else tail -5 $(2)/sim.log; echo "scan: $(1) FAIL, see $(2)/sim.log"; exit 1; fi
endef

SHELL := /bin/bash
SHIFT_DEFINES ?=

engine:
	$(call need,$(ENGINE_NETLIST) $(MODELS))
	@echo "scan: tracing $(ENGINE_NETLIST)"
	$(call trace,$(ENGINE_NETLIST),t1_engine,$(BUILD)/t1_engine)
	$(call shift,tb_scan_engine,$(BUILD)/t1_engine,$(ENGINE_NETLIST))

top: engine
	$(call need,$(TOP_NETLIST) $(MODELS))
	@echo "scan: tracing $(TOP_NETLIST)"
	$(call trace,$(TOP_NETLIST),hinterland_t1,$(BUILD)/hinterland_t1,--block t1_engine=$(BUILD)/t1_engine/chains.json)
	$(call shift,tb_scan_top,$(BUILD)/hinterland_t1,$(ENGINE_NETLIST) $(TOP_NETLIST))

fault: fault-broken fault-scan-enable fault-shift-rate

# A chain cut in the middle must stop the trace, and fail the shift that
# expects the good lengths.
fault-broken: engine
	@mkdir -p $(BUILD)/fault_broken
	@cp $(BUILD)/t1_engine/chains.svh $(BUILD)/fault_broken/chains.svh
	@python3 $(HERE)/plant_fault.py $(ENGINE_NETLIST) $(BUILD)/t1_engine/chains.json \
	  $(BUILD)/fault_broken/t1_engine.v --fault broken
	@if python3 $(HERE)/trace_chains.py $(BUILD)/fault_broken/t1_engine.v --top t1_engine \
	    --json $(BUILD)/fault_broken/traced.json --header $(BUILD)/fault_broken/traced.svh \
	    > $(BUILD)/fault_broken/trace.log 2>&1; then \
	  echo "scan: fault-broken FAIL, the trace passed a cut chain"; exit 1; fi
	@grep "breaks" $(BUILD)/fault_broken/trace.log
	@if $(MAKE) --no-print-directory -f $(HERE)/Makefile shift-only SHIFT_TOP=tb_scan_engine \
	    SHIFT_DIR=$(BUILD)/fault_broken SHIFT_FILES=$(BUILD)/fault_broken/t1_engine.v > $(BUILD)/fault_broken/shift.log 2>&1; then \
	  echo "scan: fault-broken FAIL, the shift passed a cut chain"; exit 1; fi
	@grep "errors$$" $(BUILD)/fault_broken/sim.log
	@echo "scan: fault-broken PASS, the cut chain was caught"

# A flop whose scan enable is cut keeps its chain intact to the trace, so only
# the shift can find it.
fault-scan-enable: engine
	@mkdir -p $(BUILD)/fault_scan_enable
	@python3 $(HERE)/plant_fault.py $(ENGINE_NETLIST) $(BUILD)/t1_engine/chains.json \
	  $(BUILD)/fault_scan_enable/t1_engine.v --fault scan_enable
	@python3 $(HERE)/trace_chains.py $(BUILD)/fault_scan_enable/t1_engine.v --top t1_engine \
	  --json $(BUILD)/fault_scan_enable/chains.json --header $(BUILD)/fault_scan_enable/chains.svh \
	  > $(BUILD)/fault_scan_enable/trace.log 2>&1 \
	  || { cat $(BUILD)/fault_scan_enable/trace.log; echo "scan: fault-scan-enable FAIL, the trace did not run"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(HERE)/Makefile shift-only SHIFT_TOP=tb_scan_engine \
	    SHIFT_DIR=$(BUILD)/fault_scan_enable SHIFT_FILES=$(BUILD)/fault_scan_enable/t1_engine.v \
	    > $(BUILD)/fault_scan_enable/shift.log 2>&1; then \
	  echo "scan: fault-scan-enable FAIL, the shift passed a flop without scan enable"; exit 1; fi
	@grep "errors$$" $(BUILD)/fault_scan_enable/sim.log
	@grep -q "chain 1, [0-9]* flops, [1-9][0-9]* errors" $(BUILD)/fault_scan_enable/sim.log \
	  || { echo "scan: fault-scan-enable FAIL, chain 1 shows no error"; exit 1; }
	@echo "scan: fault-scan-enable PASS, the flop without scan enable was caught"

# A shift faster than the shift period must break the checkers' read-rate
# assertion, which the multicycle paths to scan_out rely on.
fault-shift-rate: engine
	@mkdir -p $(BUILD)/fault_shift_rate
	@cp $(BUILD)/t1_engine/chains.svh $(BUILD)/fault_shift_rate/chains.svh
	@if $(MAKE) --no-print-directory -f $(HERE)/Makefile shift-only SHIFT_TOP=tb_scan_engine \
	    SHIFT_DIR=$(BUILD)/fault_shift_rate SHIFT_FILES=$(ENGINE_NETLIST) SHIFT_DEFINES=-DSCAN_PERIOD=20.0 \
	    > $(BUILD)/fault_shift_rate/shift.log 2>&1; then \
	  echo "scan: fault-shift-rate FAIL, a 20 ns shift passed"; exit 1; fi
	@grep -m1 "under the shift period" $(BUILD)/fault_shift_rate/sim.log \
	  || { echo "scan: fault-shift-rate FAIL, the read-rate assertion did not fire"; exit 1; }
	@echo "scan: fault-shift-rate PASS, the fast shift was caught"

# One shift on prepared chains, for the fault cases
.PHONY: shift-only
shift-only:
	$(call shift,$(SHIFT_TOP),$(SHIFT_DIR),$(SHIFT_FILES))
