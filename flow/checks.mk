# SCAN SHIFT AND FOUR-STATE CHECKS
# The scan shift simulation writes the level's netlist from its placed database and
# shifts through every chain listed in scan_chains.txt. The four-state check runs the
# top's RTL, or its synthesized netlists, idle after both resets.
# scan-sim-final-<level> shifts the final netlists of stepping A, the top's closure
# ECO among them, and scan-sim-final-<level>_b those of stepping B's ECOs.

SCAN_LEVELS := vse_lane vse_merge vse
scan_sim = $(PIN) $(PYTHON) tests/scan/scan_shift.py $(1) --threads $(THREADS)$(if $(2), --stepping $(2))
scan_final_databases = $(foreach l,$(1) $(if $(filter vse,$(1)),$(PARTITIONS)), \
  $(BUILD)/$(if $(filter B,$(2)),$(l)_b,$(if $(filter vse,$(l)),vse_a,$(l)))/6_final.odb)

define scan_sim_rule
scan-sim-$(1): $$(BUILD)/$(1)/5_place.odb $$(if $$(filter vse,$(1)),$$(foreach p,$$(PARTITIONS),$$(BUILD)/$$(p)/5_place.odb))
	$$(call scan_sim,$(1))

scan-sim-final-$(1): $$(call scan_final_databases,$(1),A)
	$$(call scan_sim,$(1),A)

scan-sim-final-$(1)_b: $$(call scan_final_databases,$(1),B)
	$$(call scan_sim,$(1),B)
endef
$(foreach l,$(SCAN_LEVELS),$(eval $(call scan_sim_rule,$(l))))

xcheck:
	$(PIN) $(PYTHON) tests/xcheck/xcheck.py

xcheck-netlist: $(foreach l,$(LEVELS),$(BUILD)/$(l)/1_synth.v)
	$(PIN) $(PYTHON) tests/xcheck/xcheck.py --netlist

.PHONY: $(foreach l,$(SCAN_LEVELS),scan-sim-$(l) scan-sim-final-$(l) scan-sim-final-$(l)_b) xcheck xcheck-netlist

# FORMAL CHECKS
# The query bus driver against copies with its pred_part load condition changed. The
# inverted condition, which the mutant draw for vse leaves as a survivor, must be proved
# equivalent at the driver's outputs, and the condition stuck at 0 must fail.

formal-qbus-pred-part:
	$(PIN) $(PYTHON) tests/formal/qbus_pred_part/pred_part_equiv.py

.PHONY: formal-qbus-pred-part
