# Counter clear simulation

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(ROOT)/tools/sim.mk

SHELL := /bin/bash
NAME := counter_clear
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

# Mended sources, release 1.1.1's, whose counters clear at the reset's own time,
# release 1.3's, whose counters miss a record that leaves just before a test-mode reset,
# and release 1.4's, whose AHB copies of the counts are not cleared by a test-mode core reset
LP_SOURCE ?= $(ROOT)/build/lp/src
BEFORE_SOURCE ?= $(ROOT)/build/eco2/src
LP13_SOURCE ?= $(ROOT)/build/lp13/src
LP14_SOURCE ?= $(ROOT)/build/lp14/src

# Files of the low-power top, with their source root swapped for the one given
design_files = $(shell cd $(ROOT) && $(PYTHON) -c 'import json; print(" ".join(f.replace("build/lp/src", "$(1)", 1) for f in json.load(open("designs/hinterland_t1_lp.json"))["files"]))')

# A zero-delay run cannot show a torn snapshot, so a counter bit that changes off a
# rising core_clk edge stands for the fault that the mend removes
EXPECTED_FAILURE := ^counter_clear: FAIL: counter bits change at .* after the rising core_clk edge

# Lag of the planted snapshot skew, longer than the reset's lead on the edge
LAG ?= 0.5

# Skew planted on each side of the crossing
SKEW_core := the snapshot's low bytes
SKEW_ahb := the AHB copies' low bytes

# A read that shows a torn snapshot fails the bench with this line
TORN_READ := BLOCKS reads [0-9a-f]+ .* after core_rst_n fell, count before the reset
TORN_FAILURE := ^ERROR: .*counter clear: $(TORN_READ)

# At a reset aligned to an hclk edge, a torn copy on the AHB side fails it with this one
TORN_COPY := reset [0-9]+: the hclk edge at [0-9.]+ ns, [0-9.]+ ns after core_rst_n fell, copies [a-z_]+ [0-9a-f]+, neither 0
TAKE_FAILURE := ^ERROR: .*counter clear: ($(TORN_READ)|$(TORN_COPY))

# In test mode release 1.3 shows X in STATUS after power-up, and counts a record whose
# last beat is taken just before a reset pulse. Its run must fail on both.
POWER_UP_FAILURE := test mode power-up: STATUS reads [0-9a-fA-FzZ]*[xX]
PULSE_FAILURE := test mode, [^:]*: BLOCKS [0-9a-f]+ and SKIPPED [0-9a-f]+ .*expected 0 and 0
TESTMODE_FAILURE := ^counter_clear: FAIL: ($(POWER_UP_FAILURE)|$(PULSE_FAILURE))

.PHONY: all lp before torn torn-lp torn-before testmode testmode-before torn-testmode torn-testmode-lp \
  torn-testmode-before torn-take torn-take-lp torn-take-before clean

all: lp before torn testmode testmode-before torn-testmode torn-take

# Fail at once on a missing input, since a run without it proves nothing
define need
	@for file in $(1); do [ -f "$$file" ] || { echo "FAIL: $(NAME) input $$file is missing"; exit 1; }; done
endef

# Run the bench: run name, what it runs on, file list, extra options
# The exit code, the run time and the log are left in the run's folder.
define run
	$(call need,$(MODELS) $$(cat $(3)) $(HERE)/tb_$(NAME).sv $(CASES)/$(NAME).cs.hex $(CASES)/$(NAME).cf.hex)
	@echo "$(NAME): running $(1) on $(2)"
	@start=$$(date +%s); \
	  $(call run_sim,$(SIM_RTL),tb_$(NAME),$(HERE),$(MODELS) -f $(3) $(HERE)/tb_$(NAME).sv \
	    +cases=$(CASES) $(4),$(BUILD)/$(1)/sim.log); \
	  echo $$? > $(BUILD)/$(1)/status; \
	  echo $$(( $$(date +%s) - start )) > $(BUILD)/$(1)/seconds; \
	  grep -E "^counter clear|^counter_clear|^ERROR" $(BUILD)/$(1)/sim.log; \
	  echo "$(NAME): $(1) ran $$(cat $(BUILD)/$(1)/seconds) s, exit $$(cat $(BUILD)/$(1)/status)"
endef

# Run the bench on a source root: run name, source root, extra options
define simulate
	@mkdir -p $(BUILD)/$(1)
	@printf '%s\n' $(call design_files,$(2)) > $(BUILD)/$(1)/files.f
	$(call run,$(1),$(2),$(BUILD)/$(1)/files.f,$(3))
endef

# Judge a run that must pass: run name, what it ran on
define expect_pass
	@if [ "$$(cat $(BUILD)/$(1)/status)" = 0 ] && grep -q "^$(NAME): PASS" $(BUILD)/$(1)/sim.log \
	    && ! grep -q "^ERROR" $(BUILD)/$(1)/sim.log; then \
	  echo "$(NAME): $(1) PASS"; \
	else echo "FAIL: $(NAME) $(1) on $(2), see $(BUILD)/$(1)/sim.log"; exit 1; fi
endef

# Run the bench with the low bytes of one side's load taken late: run name, source root,
# extra options, side (core, the default, or ahb)
define simulate_torn
	@rm -rf $(BUILD)/$(1) && mkdir -p $(BUILD)/$(1)
	@cd $(ROOT) && $(PYTHON) $(HERE)/plant_torn_snapshot.py designs/hinterland_t1_lp.json $(2) $(BUILD)/$(1)/rtl \
	  --lag $(LAG) --side $(or $(4),core) --list $(BUILD)/$(1)/files.f
	$(call run,$(1),$(2) with $(SKEW_$(or $(4),core)) $(LAG) ns late,$(BUILD)/$(1)/files.f,$(3))
endef

lp:
	$(call simulate,lp,$(LP_SOURCE))
	$(call expect_pass,lp,$(LP_SOURCE))
	@echo "$(NAME): PASS"

# Test mode: after a power-up that no core_clk edge sees, STATUS must be known and show
# CORE_DOWN until cs_ready rises, and a pulse on either reset pin between the edge that
# takes a record's last beat and the next edge must leave both counters at 0
testmode:
	$(call simulate,lp_test_mode,$(LP_SOURCE),+test_mode)
	$(call expect_pass,lp_test_mode,$(LP_SOURCE))

# Release 1.3 must fail the test-mode run
testmode-before:
	$(call simulate,test_mode_before,$(LP13_SOURCE),+test_mode)
	@log=$(BUILD)/test_mode_before/sim.log; \
	pulses=$$(grep -cE "^ERROR: .*counter clear: $(PULSE_FAILURE)" $$log); \
	if [ "$$(cat $(BUILD)/test_mode_before/status)" != 0 ] && grep -qE "$(TESTMODE_FAILURE)" $$log \
	    && grep -qE "^ERROR: .*counter clear: $(POWER_UP_FAILURE)" $$log && [ "$$pulses" -gt 0 ]; then \
	  echo "$(NAME): testmode-before PASS, the bench failed as expected: $$(grep -m1 -E "$(TESTMODE_FAILURE)" $$log)"; \
	  echo "$(NAME): testmode-before: $$pulses pulses between two core_clk edges left a count"; \
	else echo "FAIL: $(NAME) testmode-before on $(LP13_SOURCE) did not fail with unknown STATUS and a count after a pulse, see $$log"; exit 1; fi

# The release before the mend must fail, and for a counter that changes off a clock edge
before:
	$(call simulate,before,$(BEFORE_SOURCE))
	@if [ "$$(cat $(BUILD)/before/status)" != 0 ] && grep -qE "$(EXPECTED_FAILURE)" $(BUILD)/before/sim.log; then \
	  echo "$(NAME): before PASS, the bench failed as expected: $$(grep -m1 -E "$(EXPECTED_FAILURE)" $(BUILD)/before/sim.log)"; \
	else echo "FAIL: $(NAME) on $(BEFORE_SOURCE) did not fail with a counter change off a clock edge, see $(BUILD)/before/sim.log"; exit 1; fi

# The AHB read check, seen to fail: with the snapshot's low bytes taken late, the
# release before the mend shows a torn BLOCKS, and the mended counters do not
torn: torn-before torn-lp

torn-lp:
	$(call simulate_torn,torn_lp,$(LP_SOURCE))
	@if [ "$$(cat $(BUILD)/torn_lp/status)" = 0 ] && grep -q "^$(NAME): PASS" $(BUILD)/torn_lp/sim.log \
	    && ! grep -q "^ERROR" $(BUILD)/torn_lp/sim.log; then \
	  echo "$(NAME): torn-lp PASS, no torn read"; \
	else echo "FAIL: $(NAME) torn-lp on $(LP_SOURCE), see $(BUILD)/torn_lp/sim.log"; exit 1; fi

torn-before:
	$(call simulate_torn,torn_before,$(BEFORE_SOURCE))
	@if [ "$$(cat $(BUILD)/torn_before/status)" != 0 ] && grep -qE "$(TORN_FAILURE)" $(BUILD)/torn_before/sim.log; then \
	  echo "$(NAME): torn-before PASS, the torn read was caught: $$(grep -m1 -E "$(TORN_FAILURE)" $(BUILD)/torn_before/sim.log)"; \
	else echo "FAIL: $(NAME) torn-before on $(BEFORE_SOURCE) showed no torn read, see $(BUILD)/torn_before/sim.log"; exit 1; fi

# The same in test mode, where core_rst_n clears the counters at once: release 1.3
# keeps the snapshot's counts through that reset and shows a torn BLOCKS
torn-testmode: torn-testmode-before torn-testmode-lp

torn-testmode-lp:
	$(call simulate_torn,torn_test_mode_lp,$(LP_SOURCE),+test_mode +reset_while_counting)
	@if [ "$$(cat $(BUILD)/torn_test_mode_lp/status)" = 0 ] && grep -q "^$(NAME): PASS" $(BUILD)/torn_test_mode_lp/sim.log \
	    && ! grep -q "^ERROR" $(BUILD)/torn_test_mode_lp/sim.log; then \
	  echo "$(NAME): torn-testmode-lp PASS, no torn read"; \
	else echo "FAIL: $(NAME) torn-testmode-lp on $(LP_SOURCE), see $(BUILD)/torn_test_mode_lp/sim.log"; exit 1; fi

torn-testmode-before:
	$(call simulate_torn,torn_test_mode_before,$(LP13_SOURCE),+test_mode +reset_while_counting)
	@if [ "$$(cat $(BUILD)/torn_test_mode_before/status)" != 0 ] && grep -qE "$(TORN_FAILURE)" $(BUILD)/torn_test_mode_before/sim.log; then \
	  echo "$(NAME): torn-testmode-before PASS, the torn read was caught: $$(grep -m1 -E "$(TORN_FAILURE)" $(BUILD)/torn_test_mode_before/sim.log)"; \
	else echo "FAIL: $(NAME) torn-testmode-before on $(LP13_SOURCE) showed no torn read, see $(BUILD)/torn_test_mode_before/sim.log"; exit 1; fi

# In test mode a core reset that falls just before an hclk edge copying a snapshot:
# release 1.4 clears the snapshot at once but keeps the AHB copies, which take a torn
# count at every one of the three leads, and the mended copies clear with the snapshot
torn-take: torn-take-before torn-take-lp

torn-take-lp:
	$(call simulate_torn,torn_take_lp,$(LP_SOURCE),+test_mode +reset_while_counting +reset_at_take,ahb)
	@if [ "$$(cat $(BUILD)/torn_take_lp/status)" = 0 ] && grep -q "^$(NAME): PASS" $(BUILD)/torn_take_lp/sim.log \
	    && ! grep -q "^ERROR" $(BUILD)/torn_take_lp/sim.log; then \
	  echo "$(NAME): torn-take-lp PASS, no torn copy or read"; \
	else echo "FAIL: $(NAME) torn-take-lp on $(LP_SOURCE), see $(BUILD)/torn_take_lp/sim.log"; exit 1; fi

torn-take-before:
	$(call simulate_torn,torn_take_before,$(LP14_SOURCE),+test_mode +reset_while_counting +reset_at_take,ahb)
	@log=$(BUILD)/torn_take_before/sim.log; \
	resets=$$(grep -cE "^counter clear: reset [0-9]+: core_rst_n falls at" $$log); \
	caught=$$(grep -oE "$(TAKE_FAILURE)" $$log | grep -oE "counter clear: reset [0-9]+:" | sort -u | wc -l); \
	if [ "$$(cat $(BUILD)/torn_take_before/status)" != 0 ] && [ "$$resets" -gt 0 ] && [ "$$caught" = "$$resets" ]; then \
	  echo "$(NAME): torn-take-before PASS, the torn value was caught: $$(grep -m1 -E "$(TAKE_FAILURE)" $$log)"; \
	  echo "$(NAME): torn-take-before: $$caught of $$resets resets copied a torn count, $$(grep -cE "$(TORN_FAILURE)" $$log) torn BLOCKS reads"; \
	else echo "FAIL: $(NAME) torn-take-before on $(LP14_SOURCE): $$caught of $$resets resets showed a torn copy or read, see $$log"; exit 1; fi

clean:
	rm -rf $(BUILD)
