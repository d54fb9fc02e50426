# SPECIFICATION TARGETS
# The targets that signoff does not measure, each judged by a script in
# tests/targets. A script fails when its input is missing, so these rules do
# not build the databases they read; run them after the flow.
# make -k targets runs every one that the flow's outputs allow.

TARGET_SCRIPTS := tests/targets
TARGET_BUILD := $(BUILD)/targets
TARGET_THREADS ?= 2
STA ?= sta
CORNER ?= SS
TARGET_CORNERS := SS TT FF

target_openroad = $(PIN) $(OPENROAD) -threads $(TARGET_THREADS) -no_init -no_splash -exit $(TARGET_SCRIPTS)/$(1).tcl
target_log = mkdir -p $(TARGET_BUILD) && $(1) 2>&1 | tee $(TARGET_BUILD)/$(2).log

# The level's latest database, or the final one, which the script then
# reports missing. The top's latest is its closure ECO's (flow/eco.mk).
latest_database = $(or $(firstword $(wildcard $(if $(filter vse,$(1)),$(BUILD)/vse_a/6_final.odb) \
  $(foreach stage,6_final 5_place 3_pdn 2_floorplan,$(BUILD)/$(1)/$(stage).odb))),$(BUILD)/$(1)/6_final.odb)

# Every flavour's cells at one corner, and the SRAMs' only view.
corner_libs = $(foreach vt,$(VT_FLAVOURS),$(call cell_libs,$(vt),$(1))) $(MACRO_LIBS)

UTILIZATION_LEVELS := vse_lane vse_merge

.PHONY: targets target-channels target-ir-share target-ir-share-b target-eco-size flat-timing flat-timing-placed \
  $(foreach l,$(LEVELS) $(addsuffix _b,$(LEVELS)),target-slvt-$(l) target-hold-buffers-$(l)) \
  $(foreach l,$(UTILIZATION_LEVELS),target-utilization-$(l)) \
  $(foreach c,$(TARGET_CORNERS),flat-timing-$(c) flat-timing-b-$(c))

targets: $(foreach l,$(LEVELS),target-slvt-$(l) target-hold-buffers-$(l)) \
  $(foreach l,$(UTILIZATION_LEVELS),target-utilization-$(l)) \
  target-channels target-ir-share $(foreach c,$(TARGET_CORNERS),flat-timing-$(c))

# SLVT SHARE AND HOLD BUFFERS
# DATABASE=path judges another database of the level. The <level>_b targets
# judge stepping B's ECO database.
define level_target_rules
target-slvt-$(1):
	@$$(call target_log,DATABASE=$$(or $$(DATABASE),$$(call latest_database,$(1))) $$(call target_openroad,slvt_share),slvt_share_$(1))

target-hold-buffers-$(1):
	@$$(call target_log,DATABASE=$$(or $$(DATABASE),$$(call latest_database,$(1))) $$(call target_openroad,hold_buffers),hold_buffers_$(1))
endef
$(foreach l,$(LEVELS) $(addsuffix _b,$(LEVELS)),$(eval $(call level_target_rules,$(l))))

# STARTING UTILIZATION
utilization_command = LEVEL=$(1) NETLIST=$(BUILD)/$(1)/1_synth.v FLOORPLAN=$(BUILD)/$(1)/2_floorplan.odb \
  LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" $(call target_openroad,utilization)

define utilization_rule
target-utilization-$(1):
	@$$(call target_log,$$(call utilization_command,$(1)),utilization_$(1))
endef
$(foreach l,$(UTILIZATION_LEVELS),$(eval $(call utilization_rule,$(l))))

# CHANNELS BETWEEN PARTITIONS
target-channels:
	@$(call target_log,DATABASE=$(BUILD)/vse/5_place.odb $(call target_openroad,channels),channels)

# PLACEMENT DENSITY
# Windows in um, from the floorplans. In the lane, the north-east corner runs
# from the east edge of the query store's buffer reserve (37.79) to the core's
# east edge and from the query store's south edge (84.96) to the core's north
# edge; the middle band spans the core between the beat FIFO halves' and the
# query store's halos (34.68 to 83.88). In the top, the areas west and east of
# the merge run from the lanes' halo (150.12) to the core's north edge, and
# from the core's edges to the merge's halo (84.024 and 251.26).
DENSITY_WINDOWS_vse_lane := north_east 37.79 84.96 75.438 131.49 middle 0 34.68 75.438 83.88
DENSITY_GRID_vse_lane := 4 6
DENSITY_WINDOWS_vse := west 0 150.12 84.024 191.43 east 251.26 150.12 335.664 191.43
DENSITY_GRID_vse := 8 4

.PHONY: target-density-vse_lane target-density-vse
define density_rule
target-density-$(1):
	@$$(call target_log,DATABASE=$$(or $$(DATABASE),$$(BUILD)/$(1)/5_place.odb) WINDOWS="$$(DENSITY_WINDOWS_$(1))" \
	  GRID="$$(DENSITY_GRID_$(1))" $$(call target_openroad,density),density_$(1))
endef
$(foreach l,vse_lane vse,$(eval $(call density_rule,$(l))))

# IR DROP SHARES
# From the report of each level's last whole signoff run, of stepping A or B.
target-ir-share:
	@$(call target_log,$(PYTHON) $(TARGET_SCRIPTS)/ir_share.py $(BUILD)/signoff,ir_share)

target-ir-share-b:
	@$(call target_log,$(PYTHON) $(TARGET_SCRIPTS)/ir_share.py $(BUILD)/signoff --stepping B,ir_share_b)

# ECO SIZE
# make target-eco-size START=build/vse_lane/6_final.odb ECO=path/to/eco.odb
target-eco-size:
	@$(call target_log,START=$(START) ECO=$(ECO) $(call target_openroad,eco_size),eco_size)

# FLAT TIMING
# Each level's final netlist and parasitics as signoff extracted them, one
# corner a session. flat-timing-b-<corner> reads the stepping B sign-off runs
# and times with stepping B's SDC.
flat_run = $(BUILD)/signoff/$(1)$(if $(filter B,$(2)),_b)
flat_netlists = $(foreach l,$(PARTITIONS) vse,$(call flat_run,$(l),$(1))/layout/final.v)
flat_spefs = $(foreach l,$(PARTITIONS) vse,$(l) $(call flat_run,$(l),$(2))/parasitics/$(1).spef)

# $(1) corner, $(2) stepping, $(3) name
flat_timing_command = STEPPING=$(2) CORNER=$(1) LIBS="$(call corner_libs,$(1))" NETLISTS="$(call flat_netlists,$(2))" \
  SPEFS="$(call flat_spefs,$(1),$(2))" SDC=flow/constraints/vse.sdc REPORT=$(TARGET_BUILD)/$(3).rpt \
  $(PIN) $(STA) -threads $(TARGET_THREADS) -no_init -no_splash -exit $(TARGET_SCRIPTS)/flat_timing.tcl

define flat_timing_rule
$(subst _,-,$(3)):
	@$$(call target_log,$$(call flat_timing_command,$(1),$(2),$(3)),$(3))
endef
$(foreach c,$(TARGET_CORNERS),$(eval $(call flat_timing_rule,$(c),A,flat_timing_$(c))))
$(foreach c,$(TARGET_CORNERS),$(eval $(call flat_timing_rule,$(c),B,flat_timing_b_$(c))))

flat-timing: flat-timing-$(CORNER)

# A preview on the placed netlists, without parasitics and with ideal clocks.
# It is not the flat timing check, and says so. The netlists are written
# afresh each time, so that this target never rebuilds the flow's databases.
flat-timing-placed:
	@mkdir -p $(TARGET_BUILD)/placed
	@for level in $(PARTITIONS) vse; do \
	  DATABASE=$(BUILD)/$$level/5_place.odb NETLIST=$(TARGET_BUILD)/placed/$$level.v \
	    $(call target_openroad,write_netlist) > $(TARGET_BUILD)/placed/$$level.log 2>&1 \
	    || { echo "flat_timing: FAIL, no netlist from $(BUILD)/$$level/5_place.odb"; exit 1; }; \
	done
	@$(call target_log,NO_PARASITICS=1 CORNER=$(CORNER) LIBS="$(call corner_libs,$(CORNER))" \
	  NETLISTS="$(foreach l,$(PARTITIONS) vse,$(TARGET_BUILD)/placed/$(l).v)" \
	  SDC=flow/constraints/vse.sdc REPORT=$(TARGET_BUILD)/flat_timing_placed_$(CORNER).rpt \
	  $(PIN) $(STA) -threads $(TARGET_THREADS) -no_init -no_splash -exit $(TARGET_SCRIPTS)/flat_timing.tcl,flat_timing_placed_$(CORNER))
