# FLOORPLAN, POWER GRID, PLACEMENT AND PARTITION VIEWS
# Stages per level: 2_floorplan (with the scan flop swap), 3_pdn, 4_gplace
# (timing-driven global placement), 5_place (chains stitched, repaired, legal).
# Partition views come from the routed partitions' final databases and SPEF.

PNR_STAGES := floorplan pdn place
PNR_THREADS_vse_lane := 8
PNR_THREADS_vse_merge := 4
PNR_THREADS_vse := 8
PNR_VIEW_CORNERS := SS TT FF
VIEW_SOURCE := 6_final
SCAN_SWAP ?= flow/scripts/scan_swap.tcl
SCAN_STITCH ?= flow/scripts/scan_stitch.tcl

pnr_libs = $(foreach vt,$(VT_FLAVOURS),$(call cell_libs,$(vt),$(2))) $(MACRO_LIBS) \
  $(if $(filter vse,$(1)),$(call partition_libs,$(2)))
pnr_lefs = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(if $(filter vse,$(1)),$(PARTITION_LEFS))

pnr_env = LEVEL=$(1) \
  BUILD_DIR=$(BUILD)/$(1) \
  NETLIST=$(BUILD)/$(1)/1_synth.v \
  SDC=flow/constraints/$(1).sdc \
  THREADS=$(PNR_THREADS_$(1)) \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  PD_LEFS="$(call pnr_lefs,$(1))" \
  PD_LIBS="$(call pnr_libs,$(1),$(or $(2),SS))" \
  DONT_USE="$(DONT_USE_CELLS)" \
  SCAN_SWAP=$(SCAN_SWAP) \
  SCAN_STITCH=$(SCAN_STITCH) \
  LANE_FLOORPLAN=$(BUILD)/vse_lane/2_floorplan.odb \
  VIEW_SOURCE=$(VIEW_SOURCE)

# $(1) level, $(2) script, $(3) log name, $(4) corner; the run works on a
# copy of the scripts (flow/backend.mk).
define pnr_run
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "openroad $(2) $(1) $(4) > $(BUILD)/$(1)/logs/$(3).log"
	@rm -rf $(BUILD)/$(1)/scripts/$(3) && mkdir -p $(BUILD)/$(1)/scripts/$(3) && cp flow/scripts/*.tcl $(BUILD)/$(1)/scripts/$(3)/
	@$(call pnr_env,$(1),$(4)) $(if $(4),CORNER=$(4)) $(PIN) $(OPENROAD) -no_init -no_splash -exit $(BUILD)/$(1)/scripts/$(3)/$(2).tcl \
	  > $(BUILD)/$(1)/logs/$(3).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

# STAGES
# Each stage depends on its content stamp (<stage>.inputs.sha), which
# flow/scripts/stamp.sh rewrites only when the hash of the stage's inputs or
# of its settings changes, so that a stage is redone on content, not dates.
stage_stamp = @$(STAMP) $@ '$(1)' $(filter-out FORCE,$^)

$(BUILD)/%/2_floorplan.inputs.sha: $(BUILD)/%/1_synth.v flow/constraints/%.sdc \
    flow/scripts/floorplan.tcl flow/floorplan/%.tcl $(SCAN_SWAP) FORCE
	$(call stage_stamp,$(call pnr_env,$*))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.inputs.sha
	$(call pnr_run,$*,floorplan,2_floorplan)

# The merge puts each lane's candidate pins under that lane, and the top
# places the partitions from their abstracts.
$(BUILD)/vse_merge/2_floorplan.inputs.sha: $(BUILD)/vse_lane/2_floorplan.odb
$(BUILD)/vse/2_floorplan.inputs.sha: $(PARTITION_LEFS) $(call partition_libs,SS)

$(BUILD)/%/3_pdn.inputs.sha: $(BUILD)/%/2_floorplan.odb flow/scripts/pdn.tcl flow/pdn/%.tcl FORCE
	$(call stage_stamp,$(call pnr_env,$*))

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/3_pdn.inputs.sha
	$(call pnr_run,$*,pdn,3_pdn)

$(BUILD)/%/5_place.inputs.sha: $(BUILD)/%/3_pdn.odb flow/constraints/%.sdc flow/scripts/place.tcl $(SCAN_STITCH) FORCE
	$(call stage_stamp,$(call pnr_env,$*))

$(BUILD)/%/5_place.odb: $(BUILD)/%/5_place.inputs.sha
	$(call pnr_run,$*,place,5_place)

$(BUILD)/vse/5_place.inputs.sha: $(call partition_libs,SS)

# Hold at the fast corner, in a session of its own; the top reads the
# partitions' fast views.
$(BUILD)/%/reports/place_figures.rpt: $(BUILD)/%/5_place.odb ;

$(BUILD)/%/reports/place_hold.rpt: $(BUILD)/%/5_place.odb flow/constraints/%.sdc flow/scripts/place_hold.tcl
	$(call pnr_run,$*,place_hold,place_hold,FF)

$(BUILD)/vse/reports/place_hold.rpt: $(call partition_libs,FF)

$(BUILD)/%/reports/place_summary.rpt: $(BUILD)/%/reports/place_figures.rpt $(BUILD)/%/reports/place_congestion.rpt \
    $(BUILD)/%/reports/place_hold.rpt
	{ cat $(BUILD)/$*/reports/place_figures.rpt; sed -n '/GRT-0096/,/^Total/p' $(BUILD)/$*/logs/congestion.log; \
	  cat $(BUILD)/$*/reports/place_hold.rpt; } > $@

# The picture comes from OpenROAD's own viewer, drawn off screen.
$(BUILD)/%/layout.png: $(BUILD)/%/5_place.odb flow/scripts/layout_png.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$* BUILD_DIR=$(BUILD)/$* $(OPENROAD) -no_init -no_splash -exit flow/scripts/layout_png.tcl \
	  > $(BUILD)/$*/logs/layout.log 2>&1 || { tail -20 $(BUILD)/$*/logs/layout.log; exit 1; }

# The top's final picture is that of its closure ECO (flow/eco.mk).
$(BUILD)/vse_a/layout_6_final.png: $(BUILD)/vse_a/6_final.odb flow/scripts/layout_png.tcl
	QT_QPA_PLATFORM=offscreen STAGE=6_final LEVEL=vse BUILD_DIR=$(BUILD)/vse_a $(OPENROAD) -no_init -no_splash -exit flow/scripts/layout_png.tcl \
	  > $(BUILD)/vse_a/logs/layout_final.log 2>&1 || { tail -20 $(BUILD)/vse_a/logs/layout_final.log; exit 1; }

$(BUILD)/%/layout_6_final.png: $(BUILD)/%/6_final.odb flow/scripts/layout_png.tcl
	QT_QPA_PLATFORM=offscreen STAGE=6_final LEVEL=$* BUILD_DIR=$(BUILD)/$* $(OPENROAD) -no_init -no_splash -exit flow/scripts/layout_png.tcl \
	  > $(BUILD)/$*/logs/layout_final.log 2>&1 || { tail -20 $(BUILD)/$*/logs/layout_final.log; exit 1; }

# Global route as a congestion estimate, in a session of its own: its report
# (GRT-0096) goes into the summary, and the router's usage over capacity is
# drawn as the viewer's heat map, which needs the GUI mode, off screen.
$(BUILD)/%/reports/place_congestion.rpt: $(BUILD)/%/5_place.odb flow/scripts/congestion_png.tcl flow/scripts/route_estimate.tcl \
    flow/scripts/partition_routing.tcl
	@echo "openroad congestion_png $* > $(BUILD)/$*/logs/congestion.log"
	@QT_QPA_PLATFORM=offscreen $(call pnr_env,$*) $(PIN) $(OPENROAD) -gui -no_splash -exit flow/scripts/congestion_png.tcl \
	  > $(BUILD)/$*/logs/congestion.log 2>&1 || { tail -20 $(BUILD)/$*/logs/congestion.log; exit 1; }

$(BUILD)/%/congestion.png: $(BUILD)/%/reports/place_congestion.rpt ;

# The top's clock pictures: routed clock nets off screen, and the tree by arrival
# at SS in the GUI mode, which its tree viewer needs.
$(BUILD)/vse_a/clock_tree.png: $(BUILD)/vse_a/6_final.odb flow/scripts/clock_png.tcl
	@echo "openroad clock_png vse_a > $(BUILD)/vse_a/logs/clock_png.log"
	@QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD)/vse_a SDC=flow/constraints/vse.sdc SLOW_LIBS="$(call pnr_libs,vse,SS)" \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/clock_png.tcl > $(BUILD)/vse_a/logs/clock_png.log 2>&1 \
	  || { tail -20 $(BUILD)/vse_a/logs/clock_png.log; exit 1; }
	@QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD)/vse_a SDC=flow/constraints/vse.sdc SLOW_LIBS="$(call pnr_libs,vse,SS)" \
	  $(OPENROAD) -gui -no_init -no_splash -exit flow/scripts/clock_png.tcl >> $(BUILD)/vse_a/logs/clock_png.log 2>&1 \
	  || { tail -20 $(BUILD)/vse_a/logs/clock_png.log; exit 1; }
	@test -s $(BUILD)/vse_a/clock_nets.png && test -s $@

# VIEWS
# The abstract in one session, then each corner's Liberty in a session of its own.
define pnr_view_rules
$$(BUILD)/$(1)/views/$(1).inputs.sha: $$(BUILD)/$(1)/$(VIEW_SOURCE).odb flow/scripts/views.tcl FORCE
	$$(call stage_stamp,$$(call pnr_env,$(1)))

$$(BUILD)/$(1)/views/$(1).lef: $$(BUILD)/$(1)/views/$(1).inputs.sha
	$$(call pnr_run,$(1),views,views_lef)

$(foreach corner,$(PNR_VIEW_CORNERS),
$$(BUILD)/$(1)/views/$(1)_$(corner).inputs.sha: $$(BUILD)/$(1)/$(VIEW_SOURCE).odb $$(BUILD)/$(1)/$(VIEW_SOURCE).spef \
    flow/constraints/$(1).sdc flow/scripts/views.tcl FORCE
	$$(call stage_stamp,$$(call pnr_env,$(1),$(corner)))

$$(BUILD)/$(1)/views/$(1)_$(corner).lib: $$(BUILD)/$(1)/views/$(1)_$(corner).inputs.sha
	$$(call pnr_run,$(1),views,views_$(corner),$(corner))

$$(BUILD)/$(1)/views/$(1)_$(corner).latency: $$(BUILD)/$(1)/views/$(1)_$(corner).lib ;
)
endef
$(foreach p,$(PARTITIONS),$(eval $(call pnr_view_rules,$(p))))

# TARGETS
.PHONY: $(foreach l,$(LEVELS),$(foreach s,$(PNR_STAGES) layout layout-final check-floorplan,$(s)-$(l))) \
  $(foreach p,$(PARTITIONS),views-$(p))
$(foreach l,$(LEVELS),$(eval floorplan-$(l): $(BUILD)/$(l)/2_floorplan.odb))
$(foreach l,$(LEVELS),$(eval pdn-$(l): $(BUILD)/$(l)/3_pdn.odb))
$(foreach l,$(LEVELS),$(eval place-$(l): $(BUILD)/$(l)/5_place.odb $(BUILD)/$(l)/reports/place_summary.rpt))
$(foreach l,$(LEVELS),$(eval layout-$(l): $(BUILD)/$(l)/layout.png $(BUILD)/$(l)/congestion.png))
$(foreach l,$(PARTITIONS),$(eval layout-final-$(l): $(BUILD)/$(l)/layout_6_final.png))
layout-final-vse: $(BUILD)/vse_a/layout_6_final.png $(BUILD)/vse_a/clock_tree.png
$(foreach p,$(PARTITIONS),$(eval views-$(p): $(BUILD)/$(p)/views/$(p).lef \
  $(foreach c,$(PNR_VIEW_CORNERS),$(BUILD)/$(p)/views/$(p)_$(c).lib)))

# The top places on the slow views and reads hold on the fast ones; the
# typical views are for its power at sign-off, so they come with its placement.
place-vse: $(foreach p,$(PARTITIONS),views-$(p))

# Floorplan and scan targets held against the placed design.
define pnr_check_rule
check-floorplan-$(1): $$(BUILD)/$(1)/5_place.odb tests/check_floorplan.tcl
	@echo "openroad check_floorplan $(1)"
	@$$(call pnr_env,$(1)) $$(OPENROAD) -no_init -no_splash -exit tests/check_floorplan.tcl
endef
$(foreach l,$(LEVELS),$(eval $(call pnr_check_rule,$(l))))
