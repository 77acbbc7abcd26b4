# Flat timing across the hierarchy

.PHONY: flat-timing flat-timing-fault

FLAT ?= build/flat
# The enable mode is the shift mode with scan_en free (enable.sdc).
FLAT_CASES := func_slow func_fast shift_slow shift_fast enable_slow enable_fast

# Engine netlist and parasitics
# Sign-off's extraction is the reference. It is read when sign-off extracted
# the engine's current DEF, and the flow's hand-off extraction otherwise,
# which gives long wires up to about 0.3 ns less delay.
FLAT_ENGINE_NETLIST ?= $(ENGINE)/final.v
FLAT_ENGINE_DEF ?= $(ENGINE)/final.def
FLAT_ENGINE_SIGNOFF ?= build/signoff/t1_engine
FLAT_ENGINE_SOURCE = $(shell python3 -c 'import hashlib, json, sys; \
  inputs = json.load(open(sys.argv[1]))["inputs"]; \
  digest = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
  print("signoff" if inputs.get(sys.argv[2]) == digest else "flow")' \
  $(FLAT_ENGINE_SIGNOFF)/report.json $(FLAT_ENGINE_DEF) 2>/dev/null || echo flow)
FLAT_ENGINE_SPEF_signoff = $(FLAT_ENGINE_SIGNOFF)/parasitics/$(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C).spef
FLAT_ENGINE_SPEF_flow = $(dir $(FLAT_ENGINE_NETLIST))handoff/t1_engine_$(1).spef

# Top netlist and parasitics
# Give FLAT_TOP_NETLIST and FLAT_TOP_SPEF_slow and _fast for the routed top,
# whose clock tree is then timed as built. Without them the placed top is
# read, with wires estimated from global routes and a stand-in for its tree.
FLAT_TOP_NETLIST ?=
ifeq ($(FLAT_TOP_NETLIST),)
FLAT_TOP_INPUTS := $(FLAT)/top/hinterland_t1.v
FLAT_TOP_ENV = TOP_NETLIST=$(FLAT)/top/hinterland_t1.v TOP_SPEF=$(FLAT)/top/estimate_$(1).spef TOP_CLOCK_TREE=0
else
FLAT_TOP_INPUTS := $(FLAT_TOP_NETLIST)
FLAT_TOP_ENV = TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) TOP_CLOCK_TREE=1
endif

# Estimate the placed top's wires
$(FLAT)/top/hinterland_t1.v: $(TOP)/$(OUTPUT_place) scripts/flat_timing.tcl
	@mkdir -p $(FLAT)/top
	$(call run_pnr,hinterland_t1,scripts/flat_timing.tcl,$(FLAT)/top/top_wires.log,$(THREADS_SMALL),FLAT_STEP=top_wires FLAT_DIR=$(FLAT))

# Time one mode at one corner: mode, corner, output folder, extra environment
define flat_session
	@rm -f $(3)/$(1)_$(2)/summary.txt
	@mkdir -p $(3)
	$(call run_pnr,hinterland_t1,scripts/flat_timing.tcl,$(3)/$(1)_$(2).log,$(THREADS_SMALL),FLAT_STEP=time FLAT_DIR=$(3) \
	  MODE=$(1) CORNER=$(2) $(call FLAT_TOP_ENV,$(2)) ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) \
	  ENGINE_SPEF=$(call FLAT_ENGINE_SPEF_$(FLAT_ENGINE_SOURCE),$(2)) $(4))
	@grep "flat timing:" $(3)/$(1)_$(2).log

endef

# Judge the summaries of the given cases in a folder: every setup and hold
# slack must be zero or more, and a missing summary fails
flat_verdict = \
  status=0; printf "%-6s %-6s %10s %10s %10s %10s\n" mode corner setup_ns setup_tns hold_ns hold_tns; \
  for case in $(2); do \
    if [ ! -s $(1)/$$case/summary.txt ]; then echo "$$case: no result"; status=1; continue; fi; \
    awk '{ printf "%-6s %-6s %10.3f %10.3f %10.3f %10.3f\n", $$1, $$2, $$3, $$4, $$5, $$6; exit ($$3 < 0 || $$5 < 0) }' \
      $(1)/$$case/summary.txt || status=1; \
  done; \
  if [ $$status -eq 0 ]; then echo "flat timing: PASS"; else echo "flat timing: FAIL"; fi; \
  exit $$status

flat-timing: $(FLAT_TOP_INPUTS) $(FLAT_ENGINE_NETLIST)
	@echo "flat timing: engine parasitics from the $(FLAT_ENGINE_SOURCE) extraction"
	$(foreach case,$(FLAT_CASES),$(call flat_session,$(word 1,$(subst _, ,$(case))),$(word 2,$(subst _, ,$(case))),$(FLAT)))
	@$(call flat_verdict,$(FLAT),$(FLAT_CASES))

# The same check must fail with a full period planted on one wire into an
# engine, and the path through that wire must be seen to fail
flat-timing-fault: $(FLAT_TOP_INPUTS) $(FLAT_ENGINE_NETLIST)
	$(call flat_session,func,slow,$(FLAT)/fault,FAULT=7.407)
	@grep -q "flat timing: the planted wire fails setup" $(FLAT)/fault/func_slow.log \
	  || { echo "flat timing fault: the path through the planted wire did not fail"; exit 1; }
	@if ( $(call flat_verdict,$(FLAT)/fault,func_slow) ); then \
	  echo "flat timing fault: the planted delay passed"; exit 1; \
	else echo "flat timing fault: caught"; fi
	$(call flat_session,enable,slow,$(FLAT)/fault_enable,FAULT=40.0 FAULT_PIN=u_engine3/scan_en)
	@grep -q "flat timing: the planted wire fails setup" $(FLAT)/fault_enable/enable_slow.log \
	  || { echo "flat timing fault: the path through the planted scan_en wire did not fail"; exit 1; }
	@if ( $(call flat_verdict,$(FLAT)/fault_enable,enable_slow) ); then \
	  echo "flat timing fault: the planted scan_en delay passed"; exit 1; \
	else echo "flat timing fault: caught on scan_en"; fi
