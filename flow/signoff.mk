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
signoff_inputs = $(call stepping_a_dir,$(1))/6_final.gds $(SIGNOFF_MACRO_LIBS) \
  $(if $(filter vse,$(1)),$(foreach p,$(PARTITIONS),views-$(p)))

.PHONY: macro-libs $(foreach l,$(LEVELS),signoff-$(l))
macro-libs: $(SIGNOFF_MACRO_LIBS)
$(foreach l,$(LEVELS),$(eval signoff-$(l): $(call signoff_inputs,$(l)) ; $$(SIGNOFF) run signoff/$(l).toml))

# make signoff-<level>_b runs a level's stepping B sign-off on its ECO database,
# which the ECO rules rebuild from the stepping A one; the top's reads the
# partitions' stepping B GDS and timing views.
.PHONY: $(foreach l,$(LEVELS),signoff-$(l)_b)
$(foreach p,$(PARTITIONS),$(eval signoff-$(p)_b: $(BUILD)/$(p)_b/6_final.gds $(SIGNOFF_MACRO_LIBS) ; \
  $$(SIGNOFF) run signoff/$(p)_b.toml))
signoff-vse_b: $(BUILD)/vse_b/6_final.gds $(SIGNOFF_MACRO_LIBS) views-b
	$(SIGNOFF) run signoff/vse_b.toml
