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

# Mended sources, release 1.3's, which reads a group only after handing off the one before,
# and release 1.1.1's, which drains at two beats in three cycles
LP_SOURCE ?= $(ROOT)/build/lp/src
BEFORE_SOURCE ?= $(ROOT)/build/lp13/src
BEFORE_111_SOURCE ?= $(ROOT)/build/eco2/src

# Files of the low-power top, with their source root swapped for the one given
design_files = $(shell cd $(ROOT) && $(PYTHON) -c 'import json; print(" ".join(f.replace("build/lp/src", "$(1)", 1) for f in json.load(open("designs/hinterland_t1_lp.json"))["files"]))')

# A run that fails with one of these lines failed for the slow drain
EXPECTED_FAILURE := ^drain_rate: FAIL: .* beats in [0-9]+ cycles from the first, limit

.PHONY: all lp before before-111 clean

all: lp before before-111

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

# Judge a run that must fail, and for the slow drain alone: run name, source root
define expect_slow
	@if [ "$$(cat $(BUILD)/$(1)/status)" != 0 ] && grep -qE "$(EXPECTED_FAILURE)" $(BUILD)/$(1)/sim.log; then \
	  echo "$(NAME): $(1) PASS, the bench failed as expected: $$(grep -m1 -E "$(EXPECTED_FAILURE)" $(BUILD)/$(1)/sim.log)"; \
	else echo "FAIL: $(NAME) on $(2) did not fail with the slow drain, see $(BUILD)/$(1)/sim.log"; exit 1; fi
endef

# The releases before the mend must fail
before:
	$(call simulate,before,$(BEFORE_SOURCE))
	$(call expect_slow,before,$(BEFORE_SOURCE))

before-111:
	$(call simulate,before-111,$(BEFORE_111_SOURCE))
	$(call expect_slow,before-111,$(BEFORE_111_SOURCE))

clean:
	rm -rf $(BUILD)
