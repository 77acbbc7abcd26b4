# Flow timing against sign-off's

.PHONY: flow-correlation

# Compare the flow's extraction and timing of each level's routed layout with
# the endpoints of a sign-off run of that layout, at the slow and fast corners
CORRELATION_SIGNOFF_t1_engine ?= build/signoff/t1_engine
CORRELATION_SIGNOFF_hinterland_t1 ?= build/signoff/hinterland_t1

define correlation_session
	$(call run_pnr,$(1),scripts/flow_correlation.tcl,$(BUILD)/$(1)/correlation_$(2).log,$(THREADS_SMALL),$(ENV_$(1)) \
	  MODE=func CORNER=$(2) SIGNOFF_DIR=$(CORRELATION_SIGNOFF_$(1)))
	@grep "flow correlation:" $(BUILD)/$(1)/correlation_$(2).log

endef

flow-correlation:
	$(foreach level,$(LEVELS),$(foreach corner,slow fast,$(call correlation_session,$(level),$(corner))))
