# FLOW GATE
# The placed design must have no constraint that matches nothing, no unconstrained or
# unclocked logic, only legal macros and every supply pin on a supply net.
define gate_rule
gate-$(1): $$(BUILD)/$(1)/5_place.odb flow/scripts/stage_gate.tcl
	@echo "openroad stage_gate $(1) > $$(BUILD)/$(1)/logs/gate.log"
	@$$(call pnr_env,$(1)) GATE_STAGE=5_place $$(OPENROAD) -no_init -no_splash -exit flow/scripts/stage_gate.tcl \
	  > $$(BUILD)/$(1)/logs/gate.log 2>&1 || { grep -E "GATE|Error" $$(BUILD)/$(1)/logs/gate.log | head -40; exit 1; }
	@tail -1 $$(BUILD)/$(1)/logs/gate.log
endef
$(foreach l,$(LEVELS),$(eval $(call gate_rule,$(l))))
.PHONY: $(foreach l,$(LEVELS),gate-$(l))
