# CLOCK TREE, ROUTING AND FINISHING
# Stages per level: 6_cts (tree, SRAM clocks, repair at SS and FF), 7_route
# (global route with antenna repair, detailed route) and 6_final (fill, final
# checks, database, netlist, DEF and GDS); at the top, 7_slew (global route and
# data slew repair on its wires) comes between 6_cts and 7_route.

BACKEND_THREADS := 4
BACKEND_THREADS_vse_lane := 8
BACKEND_THREADS_vse := 8

# Detailed routing starts only with setup at global route within this floor.
# The top's first pass goes on at any figure, so that its routed figures
# exist; the run record gives its setup at global route.
ROUTE_SETUP_FLOOR := -25
ROUTE_SETUP_FLOOR_vse := -1000
# Each gap is filled with the flavour of its neighbours, so every flavour has fillers.
FILL_CELLS := $(foreach vt,$(VT_FLAVOURS),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))
CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
PARTITION_GDS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/6_final.gds)

backend_env = LEVEL=$(1) \
  BUILD_DIR=$(BUILD)/$(1) \
  SDC=flow/constraints/$(1).sdc \
  THREADS=$(or $(BACKEND_THREADS_$(1)),$(BACKEND_THREADS)) \
  ROUTE_SETUP_FLOOR=$(or $(ROUTE_SETUP_FLOOR_$(1)),$(ROUTE_SETUP_FLOOR)) \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  PD_LEFS="$(call pnr_lefs,$(1))" \
  SLOW_LIBS="$(call pnr_libs,$(1),SS)" \
  FAST_LIBS="$(call pnr_libs,$(1),FF)" \
  DONT_USE="$(DONT_USE_CELLS)" \
  HOLD_CELLS="$(HOLD_CELLS)" \
  FILL_CELLS="$(FILL_CELLS)" \
  GDS_FILES="$(CELL_GDS) $(if $(filter vse,$(1)),$(PARTITION_GDS))" \
  PARTITION_LATENCIES_SLOW="$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p)_SS.latency)" \
  PARTITION_LATENCIES_FAST="$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p)_FF.latency)" \
  PYTHON=$(PYTHON)

# $(1) level, $(2) script, $(3) log name, $(4) settings of the stage. OpenROAD reads its script as it
# goes, so each run works on a copy of the scripts taken at its start, and the
# work tree can change under a long run.
define backend_run
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "openroad $(2) $(1) > $(BUILD)/$(1)/logs/$(3).log"
	@rm -rf $(BUILD)/$(1)/scripts/$(3) && mkdir -p $(BUILD)/$(1)/scripts/$(3) && cp flow/scripts/*.tcl $(BUILD)/$(1)/scripts/$(3)/
	@$(call backend_env,$(1)) $(4) $(PIN) $(OPENROAD) -no_init -no_splash -exit $(BUILD)/$(1)/scripts/$(3)/$(2).tcl \
	  > $(BUILD)/$(1)/logs/$(3).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

# STAGES
# Content stamps as for the earlier stages (flow/pnr.mk).
$(BUILD)/%/6_cts.inputs.sha: $(BUILD)/%/5_place.odb flow/constraints/%.sdc flow/scripts/cts.tcl FORCE
	$(call stage_stamp,$(call backend_env,$*))

$(BUILD)/%/6_cts.odb: $(BUILD)/%/6_cts.inputs.sha
	$(call backend_run,$*,cts,6_cts)

$(BUILD)/vse/6_cts.inputs.sha: flow/scripts/cts_partitions.tcl flow/scripts/cts_trunk.tcl \
  $(foreach p,$(PARTITIONS),$(foreach c,SS FF,$(BUILD)/$(p)/views/$(p)_$(c).latency))

$(BUILD)/%/7_route.inputs.sha: $(BUILD)/%/6_cts.odb flow/constraints/%.sdc flow/scripts/route.tcl \
    flow/scripts/partition_routing.tcl flow/scripts/port_buffers.tcl FORCE
	$(call stage_stamp,$(call backend_env,$*))

$(BUILD)/%/7_route.odb: $(BUILD)/%/7_route.inputs.sha
	$(call backend_run,$*,route,7_route)

# The top's global route and data slew repair on its wires come first, in a
# stage of their own (flow/scripts/route.tcl, ROUTE_STAGE=slew).
$(BUILD)/vse/7_slew.inputs.sha: $(BUILD)/vse/6_cts.odb flow/constraints/vse.sdc flow/scripts/route.tcl \
    flow/scripts/partition_routing.tcl flow/scripts/port_buffers.tcl FORCE
	$(call stage_stamp,$(call backend_env,vse) ROUTE_STAGE=slew)

$(BUILD)/vse/7_slew.odb: $(BUILD)/vse/7_slew.inputs.sha
	$(call backend_run,vse,route,7_slew,ROUTE_STAGE=slew)

$(BUILD)/vse/7_route.inputs.sha: $(BUILD)/vse/7_slew.odb

# The final database, netlist, DEF, SPEF and GDS come from one run.
$(BUILD)/%/6_final.inputs.sha: $(BUILD)/%/7_route.odb flow/scripts/finish.tcl flow/scripts/stream_gds.tcl FORCE
	$(call stage_stamp,$(call backend_env,$*))

# The database is written first; the rest are not targets of their own, since
# make remakes a sibling of a pattern group whose stamp it has checked.
$(BUILD)/%/6_final.odb: $(BUILD)/%/6_final.inputs.sha
	$(call backend_run,$*,finish,6_final)

$(BUILD)/%/6_final.v $(BUILD)/%/6_final.def $(BUILD)/%/6_final.spef $(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb ;

# The top's GDS takes in the partitions' own.
$(BUILD)/vse/6_final.inputs.sha: $(PARTITION_GDS)

# TARGETS
.PHONY: $(foreach l,$(LEVELS),cts-$(l) route-$(l) final-$(l))
$(foreach l,$(LEVELS),$(eval cts-$(l): $(BUILD)/$(l)/6_cts.odb))
$(foreach l,$(LEVELS),$(eval route-$(l): $(BUILD)/$(l)/7_route.odb))
$(foreach l,$(LEVELS),$(eval final-$(l): $(BUILD)/$(l)/6_final.gds))
