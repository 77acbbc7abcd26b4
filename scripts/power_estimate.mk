# Workload power estimate of a placed engine

include tools/power_estimate.mk

.PHONY: power-estimate power-estimate-layout power-estimate-faults

# Level and database
POWER_LEVEL ?= t1_engine_lp
POWER_DB_t1_engine := build/flow/t1_engine/7_cts.odb
POWER_DB_t1_engine_eco2 := build/flow/t1_engine_eco2/final.odb
POWER_DB_t1_engine_lp := build/lp/flow/t1_engine/7_cts.odb
POWER_DB_t1_engine_lpbase := build/lpbase/flow/t1_engine/7_cts.odb
POWER_DB ?= $(POWER_DB_$(POWER_LEVEL))
POWER_STAGE ?= $(basename $(notdir $(POWER_DB)))
POWER_OUT ?= build/power/$(POWER_LEVEL)/$(POWER_STAGE)

# Netlist to simulate
# Left empty, the netlist that the layout step writes from the database runs.
POWER_NETLIST ?=
POWER_SIM_NETLIST = $(or $(POWER_NETLIST),$(POWER_OUT)/layout.v)

# Top level and bench around the engine
POWER_TOP_DESIGN_t1_engine := design.json
POWER_TOP_DESIGN_t1_engine_eco2 := designs/hinterland_t1_eco2.json
POWER_TOP_DESIGN_t1_engine_lp := designs/hinterland_t1_lp.json
POWER_TOP_DESIGN_t1_engine_lpbase := designs/hinterland_t1_eco2.json
POWER_TOP_DESIGN ?= $(POWER_TOP_DESIGN_$(POWER_LEVEL))
POWER_BENCH_TOP := hinterland_t1_tb
POWER_INSTANCE ?= u_engine0
POWER_SCOPE ?= $(POWER_BENCH_TOP).dut.$(POWER_INSTANCE)
POWER_SDC ?= constraints/t1_engine/func.sdc

# Typical corner of the derived kit
POWER_CELL_LIB := build/kit/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_FALLBACK_LIB := $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_LIB := $(KIT)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
POWER_WIRE_RC := build/kit/set_rc.tcl

# Cell and SRAM models
POWER_KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_MODELS := $(POWER_KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(POWER_KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(POWER_KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(POWER_KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

# Limits
# The workload takes about 3 minutes with one engine as a netlist, and the
# bench's own watchdog ends a stalled run after 4 ms of simulated time.
POWER_SIM_SECONDS := 3600
POWER_MIN_ANNOTATED := 0.90
POWER_CLOCK_GATE := sg13g2_slgcp_1
POWER_SIM_MISS := the simulation did not reach the end of the workload

POWER_ENV = POWER_OUT=$(POWER_OUT) POWER_DB=$(POWER_DB) POWER_LEVEL=$(POWER_LEVEL) POWER_STAGE=$(POWER_STAGE) \
  POWER_CELL_LIB=$(POWER_CELL_LIB) POWER_FALLBACK_LIB=$(POWER_FALLBACK_LIB) POWER_SRAM_LIB=$(POWER_SRAM_LIB) \
  POWER_WIRE_RC=$(POWER_WIRE_RC) POWER_SDC=$(POWER_SDC) POWER_SAIF=$(POWER_OUT)/activity.saif \
  POWER_SCOPE=$(subst .,/,$(POWER_SCOPE)) POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) POWER_CLOCK_GATE=$(POWER_CLOCK_GATE)

# Fail at once on a missing input, naming the make target that writes it
define power_need
	@for file in $(1); do \
	  if [ ! -f "$$file" ]; then \
	    case "$$file" in \
	      build/kit/*) hint=", which make kit writes" ;; \
	      build/eco2/src/*) hint=", which make eco2-src writes" ;; \
	      build/lp/src/*) hint=", which make lp-src writes" ;; \
	      *) hint="" ;; \
	    esac; \
	    echo "power estimate: FAIL, missing input $$file$$hint"; exit 1; \
	  fi; \
	done
endef

# Result line of the power step
POWER_RESULT = ^power estimate: $(POWER_LEVEL) $(POWER_STAGE) total

# Run one step and keep its time: name, command with its log, log, reason
# of a failure
define power_step
	@echo "power estimate: $(1)"
	@start=$$(date +%s); $(2); status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  printf '%s\t%s\n' "$(1)" $$seconds >> $(POWER_OUT)/steps.tsv; \
	  grep -a "^power estimate:" $(3) | grep -v "$(POWER_RESULT)"; \
	  if [ $$status != 0 ]; then \
	    grep -a -v "^power estimate:" $(3) | tail -5; \
	    echo "power estimate: FAIL, $(or $(4),$(1) ended) with exit $$status after $$seconds s, see $(3)"; exit 1; \
	  fi; \
	  echo "power estimate: $(1) took $$seconds s"
endef

# Read the database, estimate its wires and write its netlist
define power_layout
	$(call power_need,$(POWER_DB) $(POWER_CELL_LIB) $(POWER_SRAM_LIB) $(POWER_WIRE_RC) $(POWER_SDC))
	@mkdir -p $(POWER_OUT)
	@rm -f $(POWER_OUT)/steps.tsv $(POWER_OUT)/layout.v $(POWER_OUT)/wires.tsv $(POWER_OUT)/power.sdc \
	  $(POWER_OUT)/activity.saif $(POWER_OUT)/power.txt $(POWER_OUT)/instances.tsv
	$(call power_step,layout,$(POWER_ENV) $(PNR) -threads $(THREADS_SMALL) scripts/power_estimate.tcl > $(POWER_OUT)/layout.log 2>&1,$(POWER_OUT)/layout.log)
	@if grep -E "$(PNR_FAIL_MESSAGES)" $(POWER_OUT)/layout.log; then \
	  echo "power estimate: FAIL, a constraint matches nothing, see $(POWER_OUT)/layout.log"; exit 1; fi
endef

power-estimate-layout:
	$(power_layout)

power-estimate:
	$(call power_need,$(POWER_TOP_DESIGN) $(POWER_NETLIST) $(POWER_MODELS))
	$(power_layout)

# Bench with the engine instance as the netlist
	$(call power_step,bench,python3 tests/power_estimate/prepare_bench.py --design $(POWER_TOP_DESIGN) --root $(CURDIR) \
	  --netlist $(POWER_SIM_NETLIST) --instance $(POWER_INSTANCE) --out $(POWER_OUT)/bench > $(POWER_OUT)/bench.log 2>&1,$(POWER_OUT)/bench.log)

# Workload with the engine's activity
	$(call power_step,simulation,$(call run_sim,timeout $(POWER_SIM_SECONDS) $(SIM_NETLIST) \
	  $(call SIM_ACTIVITY,$(POWER_OUT)/activity.saif,$(POWER_SCOPE)),$(POWER_BENCH_TOP),$(POWER_OUT)/bench,\
	  $(POWER_MODELS) -f $(POWER_OUT)/bench/files.f +test=workload,$(POWER_OUT)/simulation.log),$(POWER_OUT)/simulation.log,$(POWER_SIM_MISS))
	@grep -a -E "^(test |workload|FIGURE|BENCH|ERROR)" $(POWER_OUT)/simulation.log
	@if ! grep -q "^BENCH PASS" $(POWER_OUT)/simulation.log \
	    || ! grep -q "^FIGURE small_block_coefficients_per_cycle" $(POWER_OUT)/simulation.log \
	    || [ ! -s $(POWER_OUT)/activity.saif ]; then \
	  echo "power estimate: FAIL, $(POWER_SIM_MISS), see $(POWER_OUT)/simulation.log"; exit 1; fi

# Power at the typical corner
	$(call power_step,power,$(POWER_ENV) sta -no_init -no_splash -exit tests/power_estimate/power.tcl > $(POWER_OUT)/power.log 2>&1,$(POWER_OUT)/power.log)
	@awk -F '\t' '{ text = text sep $$1 " " $$2 " s"; sep = ", " } END { print "power estimate: steps took " text }' $(POWER_OUT)/steps.tsv
	@grep "$(POWER_RESULT)" $(POWER_OUT)/power.log

# Bad inputs, each of which must fail the estimate for its own reason
POWER_FAULT_OUT ?= build/power/faults
POWER_FAULT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-estimate POWER_LEVEL=$(POWER_LEVEL) POWER_DB=$(POWER_DB) \
  POWER_TOP_DESIGN=$(POWER_TOP_DESIGN)

# Run one bad case: name, make arguments, expected message
define power_fault
	@echo "power estimate fault: $(1)"
	@mkdir -p $(POWER_FAULT_OUT)/$(1)
	@if $(POWER_FAULT_MAKE) POWER_OUT=$(POWER_FAULT_OUT)/$(1) $(2) > $(POWER_FAULT_OUT)/$(1).log 2>&1; then \
	  tail -3 $(POWER_FAULT_OUT)/$(1).log; echo "power estimate fault: $(1) FAIL, the estimate passed"; exit 1; fi
	@grep "power estimate: FAIL" $(POWER_FAULT_OUT)/$(1).log
	@grep -q "power estimate: FAIL.*$(3)" $(POWER_FAULT_OUT)/$(1).log \
	  || { echo "power estimate fault: $(1) FAIL, the estimate failed for another reason"; exit 1; }
	@echo "power estimate fault: $(1) PASS"
endef

power-estimate-faults:
	$(call power_fault,missing_database,POWER_DB=$(POWER_FAULT_OUT)/missing_database/absent.odb,missing input)

# Netlist without its clock gates, whose flops then never load
	@mkdir -p $(POWER_FAULT_OUT)/no_clock_gates
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-estimate-layout POWER_LEVEL=$(POWER_LEVEL) POWER_DB=$(POWER_DB) \
	  POWER_OUT=$(POWER_FAULT_OUT)/no_clock_gates/layout > $(POWER_FAULT_OUT)/no_clock_gates_layout.log 2>&1 \
	  || { tail -3 $(POWER_FAULT_OUT)/no_clock_gates_layout.log; exit 1; }
	@python3 tests/power_estimate/remove_cells.py $(POWER_CLOCK_GATE) $(POWER_FAULT_OUT)/no_clock_gates/layout/layout.v \
	  $(POWER_FAULT_OUT)/no_clock_gates/netlist.v
	$(call power_fault,no_clock_gates,POWER_NETLIST=$(POWER_FAULT_OUT)/no_clock_gates/netlist.v,did not reach the end of the workload)

# Activity of another engine, whose RTL nets do not match the netlist
	$(call power_fault,other_scope,POWER_SCOPE=$(POWER_BENCH_TOP).dut.u_engine1,pins are annotated)
	@echo "power estimate fault: PASS"
