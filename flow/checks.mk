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

# CLOCK NET SLEW
# Every pin of every clock net against the specification's 100 ps, in both steppings, at
# SS, TT and FF in both modes. signoff judges a clock buffer's input of stepping A as data
# at 150 ps. clock-slew-<config> reads the database that the configuration's sign-off
# reads, with its SPEF, and the top reads its partitions' views of the same stepping.
# clock-slew-cases runs the check on a small clock tree, where it must pass once and fail
# on a slow clock net, a clock net without parasitics and a missing corner.
CLOCK_SLEW_CONFIGS := $(LEVELS) $(addsuffix _b,$(LEVELS))
clock_slew_views = $(if $(filter vse,$(1)),$(call partition_libs,$(2)))$(if $(filter vse_b,$(1)),$(call partition_b_libs,$(2)))
clock_slew_command = NAME=$(1) STEPPING=$(if $(filter %_b,$(1)),B,A) \
  DB=$(call signoff_database_dir,$(1))/6_final.odb SPEF=$(call signoff_database_dir,$(1))/6_final.spef \
  SDC=flow/constraints/$(patsubst %_b,%,$(1)).sdc \
  $(foreach c,$(TARGET_CORNERS),LIBS_$(c)="$(call corner_libs,$(c)) $(call clock_slew_views,$(1),$(c))") \
  REPORT=$(TARGET_BUILD)/clock_slew_$(1).rpt OPENROAD=$(OPENROAD) THREADS=$(TARGET_THREADS) \
  $(PIN) $(OPENROAD) -no_init -no_splash -exit flow/scripts/clock_slew_check.tcl

define clock_slew_rule
clock-slew-$(1):
	@$$(call target_log,$$(call clock_slew_command,$(1)),clock_slew_$(1))
endef
$(foreach c,$(CLOCK_SLEW_CONFIGS),$(eval $(call clock_slew_rule,$(c))))

clock-slew-cases:
	OUT=$(BUILD)/clock_slew_cases LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" OPENROAD=$(OPENROAD) \
	  $(foreach c,$(TARGET_CORNERS),LIBS_$(c)="$(call cell_libs,$(PRIMARY_VT),$(c)) $(MACRO_LIBS)") \
	  $(PIN) $(OPENROAD) -no_init -no_splash -exit tests/clock_slew/clock_slew_cases.tcl

.PHONY: $(addprefix clock-slew-,$(CLOCK_SLEW_CONFIGS)) clock-slew-cases
