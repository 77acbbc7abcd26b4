# Raw lane decoding rate
#
#   make peak      one column a cycle in every run of the raw lane unit bench, SP and MR lanes
#   make workload  sustained rate and stall classes of every raw lane in the workload run
#   make faults    a starved peak case, a missing case file and a miscount, each of which must fail
#   make all       all three

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(ROOT)/tools/sim.mk

SHELL := /bin/bash
HERE := $(ROOT)/tests/lane_rate
SIM_BUILD ?= $(ROOT)/build/sim/lane_rate
BUILD := $(SIM_BUILD)
PYTHON ?= python3
SEED ?= 1
PEAK_CASES ?= 8

# Sources
DESIGN_FILES := $(addprefix $(ROOT)/,$(shell cd $(ROOT) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
MONITOR := $(HERE)/lane_rate_pkg.sv $(HERE)/lane_rate_monitor.sv $(HERE)/lane_rate_report.sv $(HERE)/lane_rate_bind.sv
UNIT_FILES := $(MONITOR) $(HERE)/lane_rate_unit_bind.sv $(ROOT)/rtl/t1_raw_lane.sv $(ROOT)/tests/unit/raw_lane/tb_raw_lane.sv
TOP_FILES := $(MONITOR) $(HERE)/lane_rate_workload_bind.sv $(MODELS) $(DESIGN_FILES) $(ROOT)/tb/hinterland_t1_tb.sv
PEAK_HEX := $(BUILD)/peak_cases_$(SEED)_$(PEAK_CASES).hex
MODEL_COLUMNS := $(BUILD)/model_columns.txt

.PHONY: all peak peak_sp peak_mr workload faults peak_starved peak_no_cases workload_miscount clean

all: peak workload faults

faults: peak_starved peak_no_cases workload_miscount

# Fail at once on a missing input, since a run without it proves nothing
define need
	@for file in $(1); do [ -f "$$file" ] || { echo "lane rate: $$file is missing"; exit 1; }; done
endef

# Lines of the log to show for a measurement and for a bad input
SHOW_MEASURE := ^(FIGURE|lane rate|  |LANE RATE|BENCH|PASS$$|FAIL$$|ERROR)
SHOW_FAULT := ^(lane rate: [0-9]|LANE RATE|BENCH|PASS$$|FAIL$$|ERROR)

# Run a simulation: name, top, files and plusargs, lines to show
# The exit code, the run time and the log are left in the run's folder.
define simulate
	$(call need,$(filter %.sv %.v,$(3)))
	@mkdir -p $(BUILD)/$(1)
	@echo "lane rate: running $(1)"
	@start=$$(date +%s); \
	  $(call run_sim,$(SIM_RTL),$(2),$(HERE),$(3),$(BUILD)/$(1)/sim.log); \
	  echo $$? > $(BUILD)/$(1)/status; \
	  echo $$(( $$(date +%s) - start )) > $(BUILD)/$(1)/seconds; \
	  grep -E "$(or $(4),$(SHOW_MEASURE))" $(BUILD)/$(1)/sim.log; \
	  echo "lane rate: $(1) ran $$(cat $(BUILD)/$(1)/seconds) s, exit $$(cat $(BUILD)/$(1)/status)"
endef

# Pass only on exit 0 with both verdict lines and no error: name, the bench's verdict
define judge
	@if [ "$$(cat $(BUILD)/$(1)/status)" = 0 ] && grep -q "^LANE RATE PASS" $(BUILD)/$(1)/sim.log \
	    && grep -q "$(2)" $(BUILD)/$(1)/sim.log && ! grep -q "^ERROR" $(BUILD)/$(1)/sim.log; then \
	  echo "lane rate: $(1) PASS"; \
	else echo "lane rate: $(1) FAIL, see $(BUILD)/$(1)/sim.log"; exit 1; fi
endef

# A bad input must fail the run, for the reason given: name, message
define judge_fault
	@if [ "$$(cat $(BUILD)/$(1)/status)" = 0 ] || grep -q "^LANE RATE PASS" $(BUILD)/$(1)/sim.log; then \
	  echo "lane rate: $(1) FAIL, the bad input was not caught"; exit 1; fi
	@grep -q "$(2)" $(BUILD)/$(1)/sim.log \
	  || { echo "lane rate: $(1) FAIL, the run failed without \"$(2)\""; exit 1; }
	@echo "lane rate: $(1) PASS, caught: $(2)"
endef

# Peak cases: full 64x64 blocks with every group coded and the whole segment
$(PEAK_HEX): $(ROOT)/tests/unit/raw_lane/gen_cases.py
	@mkdir -p $(BUILD)
	@echo "lane rate: generating $(PEAK_CASES) peak cases, seed $(SEED)"
	@$(PYTHON) $< --peak --cases $(PEAK_CASES) --seed $(SEED) --out $@ | tail -1

# Run each lane with the window, the bank and the stripe grants always ready
peak_sp: $(PEAK_HEX)
	$(call simulate,peak_sp,tb_raw_lane,-GPASS_TYPE=1 $(UNIT_FILES) +cases=$(PEAK_HEX) +stall=0 +lane_rate_peak)
	$(call judge,peak_sp,^PASS$$)

peak_mr: $(PEAK_HEX)
	$(call simulate,peak_mr,tb_raw_lane,-GPASS_TYPE=2 $(UNIT_FILES) +cases=$(PEAK_HEX) +stall=0 +lane_rate_peak)
	$(call judge,peak_mr,^PASS$$)

# Quote the lower of the two lanes' peaks
peak: peak_sp peak_mr
	@awk '$$1 == "FIGURE" && $$2 ~ /^raw_lane_(sp|mr)_peak_columns_per_cycle$$/ { count++; if (count == 1 || $$3 < low) low = $$3 } \
	  END { if (count != 2) { print "lane rate: peak FAIL, a lane printed no peak figure"; exit 1 } \
	  printf "FIGURE raw_lane_peak_columns_per_cycle %.4f\n", low }' $(BUILD)/peak_sp/sim.log $(BUILD)/peak_mr/sim.log

# Column visits of the workload by the reference model, which the lanes must match
$(MODEL_COLUMNS): $(HERE)/model_columns.py $(ROOT)/tests/cases/workload.cs.hex $(ROOT)/tests/cases/workload_small.cs.hex
	@mkdir -p $(BUILD)
	@echo "lane rate: counting the model's column visits"
	@$(PYTHON) $< > $@.new && mv $@.new $@
	@cat $@

workload: $(MODEL_COLUMNS)
	$(call simulate,workload,hinterland_t1_tb,$(TOP_FILES) +test=workload +cases=$(ROOT)/tests/cases $(shell cat $(MODEL_COLUMNS)))
	$(call judge,workload,^BENCH PASS)

# Bad inputs
peak_starved: $(PEAK_HEX)
	$(call simulate,peak_starved,tb_raw_lane,-GPASS_TYPE=1 $(UNIT_FILES) +cases=$(PEAK_HEX) +stall=30 +lane_rate_peak,$(SHOW_FAULT))
	$(call judge_fault,peak_starved,took no column in a run)

peak_no_cases:
	$(call simulate,peak_no_cases,tb_raw_lane,-GPASS_TYPE=1 $(UNIT_FILES) +cases=$(BUILD)/no_such_cases.hex +stall=0 +lane_rate_peak,$(SHOW_FAULT))
	$(call judge_fault,peak_no_cases,no run of column steps)

workload_miscount: $(MODEL_COLUMNS)
	$(call simulate,workload_miscount,hinterland_t1_tb,$(TOP_FILES) +test=workload +cases=$(ROOT)/tests/cases $(shell cat $(MODEL_COLUMNS)) +lane_rate_drop=pass_end,$(SHOW_FAULT))
	$(call judge_fault,workload_miscount,classes add up to)

clean:
	rm -rf $(BUILD)
