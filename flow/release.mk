# RELEASE SIGN-OFF
# Each item leaves its log and one result line (item, PASS, OPEN or FAIL, key figure)
# in $(RELEASE_DIR). make goes on past a failed build (-k), so an item whose inputs
# failed to build leaves no result, and the summary counts that as a failure.

RELEASE_DIR := $(BUILD)/release
RELEASE_SUMMARY := $(BUILD)/signoff_summary.txt
RELEASE_JOBS := 3
SIGNOFF_CORES := 4

config_level = $(patsubst %_b,%,$(1))
config_stepping = $(if $(filter %_b,$(1)),B,A)

RELEASE_ITEMS := $(addprefix signoff-,$(SIGNOFF_CONFIGS)) \
  $(foreach c,$(TARGET_CORNERS),flat-timing-$(c)) $(foreach c,$(TARGET_CORNERS),flat-timing-b-$(c)) \
  $(addprefix slvt-,$(SIGNOFF_CONFIGS)) $(addprefix utilization-,$(UTILIZATION_LEVELS)) channels ir-share ir-share-b \
  $(addprefix hold-buffers-,$(SIGNOFF_CONFIGS)) $(addprefix clock-slew-,$(SIGNOFF_CONFIGS)) $(foreach l,$(LEVELS),eco-size-$(l)_b) \
  $(addprefix scan-sim-,$(SIGNOFF_CONFIGS)) xcheck xcheck-netlist

.PHONY: signoff release-items $(addprefix release-,$(RELEASE_ITEMS))
signoff:
	@rm -rf $(RELEASE_DIR) $(RELEASE_SUMMARY)
	-@$(MAKE) --no-print-directory -k -j$(RELEASE_JOBS) release-items
	@$(PYTHON) flow/scripts/signoff_summary.py $(RELEASE_DIR) $(RELEASE_SUMMARY) $(RELEASE_ITEMS)

release-items: $(addprefix release-,$(RELEASE_ITEMS))

# ITEMS
# $(1) item, $(2) command, $(3) Perl pattern of the key figure in the command's output
define release_check
	@mkdir -p $(RELEASE_DIR) $(TARGET_BUILD)
	@echo "$(1) > $(RELEASE_DIR)/$(1).log"
	@if $(2) > $(RELEASE_DIR)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$(1) $$verdict $$(grep -oP '$(3)' $(RELEASE_DIR)/$(1).log | paste -sd ' ')" > $(RELEASE_DIR)/$(1).result
endef

# The verdict is the run's last line. SIGNOFF ERROR, or a run that ends without a
# verdict, leaves an empty result.
define release_signoff
	@mkdir -p $(RELEASE_DIR)
	@echo "signoff run signoff/$(1).toml > $(RELEASE_DIR)/signoff-$(1).log"
	@$(PIN) $(SIGNOFF) run signoff/$(1).toml --record -j $(SIGNOFF_CORES) > $(RELEASE_DIR)/signoff-$(1).log 2>&1 || true
	@tail -1 $(RELEASE_DIR)/signoff-$(1).log | sed -nE 's/; not applicable.*//; s/^SIGNOFF (PASS|OPEN|FAIL) [^:]*: /signoff-$(1) \1 /p' \
	  > $(RELEASE_DIR)/signoff-$(1).result
endef

# SIGN-OFF RUNS
# One at a time, in this order. The top's levels check reads its partitions' reports
# of the same stepping, and every run records into runs/signoff.csv.
define release_signoff_rule
release-signoff-$(1): $(call signoff_inputs,$(1))
	$$(call release_signoff,$(1))
endef
$(foreach c,$(SIGNOFF_CONFIGS),$(eval $(call release_signoff_rule,$(c))))

release-signoff-vse_merge: | release-signoff-vse_lane
release-signoff-vse: | release-signoff-vse_merge
release-signoff-vse_lane_b: | release-signoff-vse
release-signoff-vse_merge_b: | release-signoff-vse_lane_b
release-signoff-vse_b: | release-signoff-vse_merge_b

# CHECKS OF EACH LEVEL AND STEPPING
# Each after the sign-off run of its database.
define release_level_rules
release-slvt-$(1): $(call signoff_database_dir,$(1))/6_final.odb | release-signoff-$(1)
	$$(call release_check,slvt-$(1),DATABASE=$(call signoff_database_dir,$(1))/6_final.odb $$(call target_openroad,slvt_share),= \K[0-9.]+%)

release-hold-buffers-$(1): $(call signoff_database_dir,$(1))/6_final.odb | release-signoff-$(1)
	$$(call release_check,hold-buffers-$(1),DATABASE=$(call signoff_database_dir,$(1))/6_final.odb $$(call target_openroad,hold_buffers),= \K[0-9.]+%)

release-clock-slew-$(1): $(call signoff_database_dir,$(1))/6_final.odb \
  $(foreach c,$(TARGET_CORNERS),$(call clock_slew_views,$(1),$(c))) | release-signoff-$(1)
	$$(call release_check,clock-slew-$(1),$$(call clock_slew_command,$(1)),^clock_slew \S+: worst \K[0-9.]+ ps at \S+ \(\S+ \S+\))

release-scan-sim-$(1): $(call scan_final_databases,$(call config_level,$(1)),$(call config_stepping,$(1))) | release-signoff-$(1)
	$$(call release_check,scan-sim-$(1),$$(call scan_sim,$(call config_level,$(1)),$(call config_stepping,$(1))),[0-9]+ chains)
endef
$(foreach c,$(SIGNOFF_CONFIGS),$(eval $(call release_level_rules,$(c))))

eco_size_command = START=$(call stepping_a_dir,$(1))/6_final.odb ECO=$(BUILD)/$(1)_b/6_final.odb $(call target_openroad,eco_size)

define release_eco_rule
release-eco-size-$(1)_b: $(call stepping_a_dir,$(1))/6_final.odb $(BUILD)/$(1)_b/6_final.odb | release-signoff-$(1)_b
	$$(call release_check,eco-size-$(1)_b,$$(call eco_size_command,$(1)),(resized|moved): [^=]+= [0-9.]+%)
endef
$(foreach l,$(LEVELS),$(eval $(call release_eco_rule,$(l))))

define release_utilization_rule
release-utilization-$(1): $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/2_floorplan.odb | release-signoff-$(1)
	$$(call release_check,utilization-$(1),$$(call utilization_command,$(1)),= \K[0-9.]+%)
endef
$(foreach l,$(UTILIZATION_LEVELS),$(eval $(call release_utilization_rule,$(l))))

release-channels: $(BUILD)/vse/5_place.odb | release-signoff-vse
	$(call release_check,channels,DATABASE=$(BUILD)/vse/5_place.odb $(call target_openroad,channels),widest [0-9.]+ um)

# CHECKS OF THE HIERARCHY
# Flat timing and the IR drop shares read the sign-off runs' own outputs, which the
# next run of the same configuration would empty.
define release_flat_rule
release-flat-timing-$(1): | release-signoff-vse
	$$(call release_check,flat-timing-$(1),$$(call flat_timing_command,$(1),A,flat_timing_$(1)),[0-9]+ edges failing or without a path)

release-flat-timing-b-$(1): | release-signoff-vse_b
	$$(call release_check,flat-timing-b-$(1),$$(call flat_timing_command,$(1),B,flat_timing_b_$(1)),[0-9]+ edges failing or without a path)
endef
$(foreach c,$(TARGET_CORNERS),$(eval $(call release_flat_rule,$(c))))

release-ir-share: | release-signoff-vse
	$(call release_check,ir-share,$(PYTHON) $(TARGET_SCRIPTS)/ir_share.py $(BUILD)/signoff,\S+ \+ \S+: [0-9.]+%)

release-ir-share-b: | release-signoff-vse_b
	$(call release_check,ir-share-b,$(PYTHON) $(TARGET_SCRIPTS)/ir_share.py $(BUILD)/signoff --stepping B,\S+ \+ \S+: [0-9.]+%)

release-xcheck:
	$(call release_check,xcheck,$(PIN) $(PYTHON) tests/xcheck/xcheck.py,[0-9]+ core and [0-9]+ register port cycles)

release-xcheck-netlist: $(foreach l,$(LEVELS),$(BUILD)/$(l)/1_synth.v)
	$(call release_check,xcheck-netlist,$(PIN) $(PYTHON) tests/xcheck/xcheck.py --netlist,[0-9]+ core and [0-9]+ register port cycles)
