# Drain rate simulation

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(ROOT)/tools/sim.mk

SHELL := /bin/bash
NAME := drain_rate
HERE := $(ROOT)/tests/$(NAME)
SIM_BUILD ?= $(ROOT)/build/$(NAME)
BUILD := $(SIM_BUILD)
PYTHON ?= python3
CASES := $(ROOT)/tests/cases

# Kit models, read in place
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

# Mended sources, and release 1.1.1's, which still drain at two beats in three cycles
LP_SOURCE ?= $(ROOT)/build/lp/src
BEFORE_SOURCE ?= $(ROOT)/build/eco2/src

# Files of the low-power top, with their source root swapped for the one given
design_files = $(shell cd $(ROOT) && $(PYTHON) -c 'import json; print(" ".join(f.replace("build/lp/src", "$(1)", 1) for f in json.load(open("designs/hinterland_t1_lp.json"))["files"]))')

# A run that fails with one of these lines failed for the fault that the mend removes
EXPECTED_FAILURE := ^drain_rate: FAIL: .* beats in [0-9]+ cycles from the first, limit

.PHONY: all lp before clean

all: lp before

# Fail at once on a missing input, since a run without it proves nothing
define need
	@for file in $(1); do [ -f "$$file" ] || { echo "FAIL: $(NAME) input $$file is missing"; exit 1; }; done
endef

# Run the bench: run name, source root
# The exit code, the run time and the log are left in the run's folder.
define simulate
	$(call need,$(MODELS) $(call design_files,$(2)) $(HERE)/tb_$(NAME).sv $(CASES)/$(NAME).cs.hex $(CASES)/$(NAME).cf.hex)
	@mkdir -p $(BUILD)/$(1)
	@printf '%s\n' $(call design_files,$(2)) > $(BUILD)/$(1)/files.f
	@echo "$(NAME): running $(1) on $(2)"
	@start=$$(date +%s); \
	  $(call run_sim,$(SIM_RTL),tb_$(NAME),$(HERE),$(MODELS) -f $(BUILD)/$(1)/files.f $(HERE)/tb_$(NAME).sv \
	    +cases=$(CASES),$(BUILD)/$(1)/sim.log); \
	  echo $$? > $(BUILD)/$(1)/status; \
	  echo $$(( $$(date +%s) - start )) > $(BUILD)/$(1)/seconds; \
	  grep -E "^drain rate|^drain_rate|^ERROR" $(BUILD)/$(1)/sim.log; \
	  echo "$(NAME): $(1) ran $$(cat $(BUILD)/$(1)/seconds) s, exit $$(cat $(BUILD)/$(1)/status)"
endef

lp:
	$(call simulate,lp,$(LP_SOURCE))
	@if [ "$$(cat $(BUILD)/lp/status)" = 0 ] && grep -q "^$(NAME): PASS" $(BUILD)/lp/sim.log \
	    && ! grep -q "^ERROR" $(BUILD)/lp/sim.log; then \
	  echo "$(NAME): PASS"; \
	else echo "FAIL: $(NAME) on $(LP_SOURCE), see $(BUILD)/lp/sim.log"; exit 1; fi

# The release before the mend must fail, and for the slow drain alone
before:
	$(call simulate,before,$(BEFORE_SOURCE))
	@if [ "$$(cat $(BUILD)/before/status)" != 0 ] && grep -qE "$(EXPECTED_FAILURE)" $(BUILD)/before/sim.log; then \
	  echo "$(NAME): before PASS, the bench failed as expected: $$(grep -m1 -E "$(EXPECTED_FAILURE)" $(BUILD)/before/sim.log)"; \
	else echo "FAIL: $(NAME) on $(BEFORE_SOURCE) did not fail with the slow drain, see $(BUILD)/before/sim.log"; exit 1; fi

clean:
	rm -rf $(BUILD)
