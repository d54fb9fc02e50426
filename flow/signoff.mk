# SIGN-OFF INPUTS AND RUNS
# Sign-off reads the SRAMs' Liberty views without the kit's placeholder power
# (flow/scripts/strip_macro_power.py): the specification's power of each
# memory is power.macro_mw in the lane's limits, which sign-off adds to what
# the view draws. Timing arcs are the kit's.

SIGNOFF_MACRO_LIBS := $(foreach m,fakeram7_64x256 fakeregfile_128x64,$(BUILD)/macros/$(m).lib)

$(BUILD)/macros/%.lib: $(LIB_DIR)/%.lib flow/scripts/strip_macro_power.py
	@mkdir -p $(@D)
	$(PYTHON) flow/scripts/strip_macro_power.py $< $@

# make signoff-<level> builds what the level's sign-off reads, then runs it whole: a
# partition's final stage, the top's closure ECO (flow/eco.mk).
# The top's run also reads each partition's own sign-off report.
# make signoff-<level>_b runs a level's stepping B sign-off on its ECO database,
# which the ECO rules rebuild from the stepping A one; the top's reads the
# partitions' stepping B GDS and timing views.
SIGNOFF_CONFIGS := $(LEVELS) $(addsuffix _b,$(LEVELS))
signoff_database_dir = $(if $(filter %_b,$(1)),$(BUILD)/$(1),$(call stepping_a_dir,$(1)))
signoff_inputs = $(call signoff_database_dir,$(1))/6_final.gds $(SIGNOFF_MACRO_LIBS) \
  $(if $(filter vse,$(1)),$(foreach p,$(PARTITIONS),views-$(p))) $(if $(filter vse_b,$(1)),views-b)

.PHONY: macro-libs $(foreach c,$(SIGNOFF_CONFIGS),signoff-$(c))
macro-libs: $(SIGNOFF_MACRO_LIBS)
$(foreach c,$(SIGNOFF_CONFIGS),$(eval signoff-$(c): $(call signoff_inputs,$(c)) ; $$(SIGNOFF) run signoff/$(c).toml))
