# SCAN SHIFT AND FOUR-STATE CHECKS
# The scan shift simulation writes the level's netlist from its placed database and
# shifts through every chain listed in scan_chains.txt. The four-state check runs the
# top's RTL, or its synthesized netlists, idle after both resets.

SCAN_LEVELS := vse_lane vse_merge vse

define scan_sim_rule
scan-sim-$(1): $$(BUILD)/$(1)/5_place.odb $$(if $$(filter vse,$(1)),$$(foreach p,$$(PARTITIONS),$$(BUILD)/$$(p)/5_place.odb))
	$$(PIN) $$(PYTHON) tests/scan/scan_shift.py $(1) --threads $$(THREADS)
endef
$(foreach l,$(SCAN_LEVELS),$(eval $(call scan_sim_rule,$(l))))

xcheck:
	$(PIN) $(PYTHON) tests/xcheck/xcheck.py

xcheck-netlist: $(foreach l,$(LEVELS),$(BUILD)/$(l)/1_synth.v)
	$(PIN) $(PYTHON) tests/xcheck/xcheck.py --netlist

.PHONY: $(foreach l,$(SCAN_LEVELS),scan-sim-$(l)) xcheck xcheck-netlist

# FORMAL CHECKS
# The query bus driver against copies with its pred_part load condition changed. The
# inverted condition, which the mutant draw for vse leaves as a survivor, must be proved
# equivalent at the driver's outputs, and the condition stuck at 0 must fail.

formal-qbus-pred-part:
	$(PIN) $(PYTHON) tests/formal/qbus_pred_part/pred_part_equiv.py

.PHONY: formal-qbus-pred-part
