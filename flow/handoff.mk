# HAND-OFF VIEWS
# Each level's stepping A and B views for chip integration, from its final
# database, into $(BUILD)/handoff/<level>_<stepping>/ with a MANIFEST.txt.
# Like the target scripts, these rules do not build the databases that they
# read: a missing database fails, and make handoff runs after the flow. A
# level's views are redone when the content of its database, SPEF or GDS
# changes. Checks of the abstract, the timing views, the netlist and the SDC
# run on every level, and make handoff fails with them.

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_STEPPINGS := A B
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 1

# $(1) level, $(2) stepping
handoff_source = $(if $(filter A,$(2)),$(call stepping_a_dir,$(1)),$(BUILD)/$(1)_b)
handoff_dir = $(HANDOFF)/$(1)_$(2)
handoff_work = $(HANDOFF_WORK)/$(1)_$(2)

# The top's views and SDC read the partitions' views of the same stepping.
# $(1) level, $(2) stepping, $(3) corner
handoff_partition_libs = $(if $(filter vse,$(1)),$(foreach p,$(PARTITIONS),$(call handoff_dir,$(p),$(2))/$(p)_$(3).lib))
handoff_libs = $(call corner_libs,$(3)) $(call handoff_partition_libs,$(1),$(2),$(3))

# A partition's views read its own SDC, which leaves the clock's driving cell
# out for views; the top's read a copy of its SDC written without it.
handoff_view_sdc = $(if $(filter vse,$(1)),$(call handoff_work,$(1),$(2))/$(1)_views.sdc,flow/constraints/$(1).sdc)

# A failed run or check takes the level's MANIFEST.txt away, so that no
# folder is left with a manifest of views that are stale or failed.
# $(1) level, $(2) stepping, $(3) log name, $(4) settings, $(5) tool and script
define handoff_run
	@mkdir -p $(call handoff_work,$(1),$(2))/logs $(call handoff_dir,$(1),$(2))
	@echo "handoff $(1) $(2): $(3) > $(call handoff_work,$(1),$(2))/logs/$(3).log"
	@$(4) $(PIN) $(5) > $(call handoff_work,$(1),$(2))/logs/$(3).log 2>&1 \
	  || { tail -20 $(call handoff_work,$(1),$(2))/logs/$(3).log; rm -f $(call handoff_dir,$(1),$(2))/MANIFEST.txt; exit 1; }
endef

# A check prints its figures on lines that begin with its name, which are
# kept as its report when it passes.
define handoff_check
	@mkdir -p $(call handoff_work,$(1),$(2))/logs
	@echo "handoff $(1) $(2): $(3)"
	@$(4) $(PIN) $(5) > $(call handoff_work,$(1),$(2))/logs/$(3).log 2>&1 \
	  || { grep '^check_' $(call handoff_work,$(1),$(2))/logs/$(3).log || tail -20 $(call handoff_work,$(1),$(2))/logs/$(3).log; \
	       rm -f $(call handoff_dir,$(1),$(2))/MANIFEST.txt; exit 1; }
	@grep '^check_' $(call handoff_work,$(1),$(2))/logs/$(3).log
	@cp $(call handoff_work,$(1),$(2))/logs/$(3).log $@
endef

view_env = LEVEL=$(1) BUILD_DIR=$(call handoff_work,$(1),$(2)) VIEW_SOURCE=6_final THREADS=$(HANDOFF_THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) STEPPING=$(2)

# $(1) level, $(2) stepping, $(3) source folder, $(4) hand-off folder, $(5) work folder
define handoff_rules
# DATABASE
# The views are written in the work folder from links to the final files, so
# that flow/scripts/views.tcl serves unchanged.
$(5)/database.sha: FORCE
	@mkdir -p $(5) $(4)
	@for file in $(3)/6_final.odb $(3)/6_final.spef $(3)/6_final.gds; do \
	  test -f $$$$file || { echo "handoff $(1) $(2): no $$$$file, run the flow first"; exit 1; }; \
	  ln -sfn $$$$(realpath $$$$file) $(5)/$$$$(basename $$$$file); done
	@$$(STAMP) $$@ "$(1) $(2)" $(3)/6_final.odb $(3)/6_final.spef $(3)/6_final.gds

# LAYOUT AND PARASITICS
$(4)/$(1).gds: $(5)/database.sha
	cp $(3)/6_final.gds $$@

$(4)/$(1).spef: $(5)/database.sha
	cp $(3)/6_final.spef $$@

# NETLISTS, AND THE TOP'S ABSTRACT
$(4)/$(1).v: $(5)/database.sha flow/scripts/handoff_netlist.tcl
	$$(call handoff_run,$(1),$(2),netlist,LEVEL=$(1) DATABASE=$(5)/6_final.odb HANDOFF_DIR=$(4),\
	  $$(OPENROAD) -threads $$(HANDOFF_THREADS) -no_init -no_splash -exit flow/scripts/handoff_netlist.tcl)

$(4)/$(1).pg.v: $(4)/$(1).v ;

ifeq ($(1),vse)
$(4)/$(1).lef: $(4)/$(1).v ;
else
$(4)/$(1).lef: $(5)/database.sha flow/scripts/views.tcl
	$$(call handoff_run,$(1),$(2),abstract,$$(call view_env,$(1),$(2)),\
	  $$(OPENROAD) -no_init -no_splash -exit flow/scripts/views.tcl)
	cp $(5)/views/$(1).lef $$@
endif

# SDC
$(foreach mode,$(HANDOFF_MODES),
$(4)/$(1)_$(mode).sdc: $(5)/database.sha flow/constraints/$(1).sdc flow/scripts/handoff_sdc.tcl $(call handoff_partition_libs,$(1),$(2),SS)
	$$(call handoff_run,$(1),$(2),sdc_$(mode),LEVEL=$(1) MODE=$(mode) STEPPING=$(2) OUTPUT=$$@ FIGURES=$(5)/$(1)_$(mode).figures DATABASE=$(5)/6_final.odb \
	  SPEF=$(5)/6_final.spef SDC=flow/constraints/$(1).sdc PLATFORM_DIR=$(PLATFORM_DIR) LIBS="$(call handoff_libs,$(1),$(2),SS)",\
	  $$(OPENROAD) -threads $$(HANDOFF_THREADS) -no_init -no_splash -exit flow/scripts/handoff_sdc.tcl)
)

$(5)/$(1)_views.sdc: $(5)/database.sha flow/constraints/$(1).sdc flow/scripts/handoff_sdc.tcl $(call handoff_partition_libs,$(1),$(2),SS)
	$$(call handoff_run,$(1),$(2),sdc_views,LEVEL=$(1) MODE=views STEPPING=$(2) OUTPUT=$$@ DATABASE=$(5)/6_final.odb \
	  SDC=flow/constraints/$(1).sdc PLATFORM_DIR=$(PLATFORM_DIR) LIBS="$(call handoff_libs,$(1),$(2),SS)",\
	  $$(OPENROAD) -threads $$(HANDOFF_THREADS) -no_init -no_splash -exit flow/scripts/handoff_sdc.tcl)

# TIMING VIEWS
# One corner a session (flow/scripts/views.tcl).
$(foreach corner,$(PNR_VIEW_CORNERS),
$(4)/$(1)_$(corner).lib: $(5)/database.sha $(call handoff_view_sdc,$(1),$(2)) flow/scripts/views.tcl \
    $(call handoff_partition_libs,$(1),$(2),$(corner))
	$$(call handoff_run,$(1),$(2),views_$(corner),$$(call view_env,$(1),$(2)) CORNER=$(corner) \
	  SDC=$(call handoff_view_sdc,$(1),$(2)) PD_LIBS="$(call handoff_libs,$(1),$(2),$(corner))",\
	  $$(OPENROAD) -no_init -no_splash -exit flow/scripts/views.tcl)
	cp $(5)/views/$(1)_$(corner).lib $$@
)

# CHECKS
$(5)/check_lef.rpt: $(4)/$(1).lef tests/handoff/check_lef.tcl
	$$(call handoff_check,$(1),$(2),check_lef,LEVEL=$(1) STEPPING=$(2) DATABASE=$(5)/6_final.odb LEF=$(4)/$(1).lef,\
	  $$(OPENROAD) -no_init -no_splash -exit tests/handoff/check_lef.tcl)

$(5)/check_netlist.rpt: $(4)/$(1).v tests/handoff/check_netlist.tcl
	$$(call handoff_check,$(1),$(2),check_netlist,LEVEL=$(1) STEPPING=$(2) DATABASE=$(5)/6_final.odb \
	  NETLISTS="$(4)/$(1).v $(4)/$(1).pg.v",$$(OPENROAD) -no_init -no_splash -exit tests/handoff/check_netlist.tcl)

$(foreach mode,$(HANDOFF_MODES),
$(5)/check_sdc_$(mode).rpt: $(4)/$(1)_$(mode).sdc $(4)/$(1).v $(4)/$(1).spef tests/handoff/check_sdc.tcl
	$$(call handoff_check,$(1),$(2),check_sdc_$(mode),LEVEL=$(1) STEPPING=$(2) SDC=$(4)/$(1)_$(mode).sdc \
	  FIGURES=$(5)/$(1)_$(mode).figures NETLIST=$(4)/$(1).v SPEF=$(4)/$(1).spef LIBS="$(call handoff_libs,$(1),$(2),SS)",\
	  $$(STA) -threads $$(HANDOFF_THREADS) -no_init -no_splash -exit tests/handoff/check_sdc.tcl)
)

$(foreach corner,$(PNR_VIEW_CORNERS),
$(5)/check_liberty_$(corner).rpt: $(4)/$(1)_$(corner).lib $(4)/$(1).v $(4)/$(1).spef $(call handoff_view_sdc,$(1),$(2)) \
    tests/handoff/check_liberty.py tests/handoff/flat_arcs.tcl
	$$(call handoff_check,$(1),$(2),check_liberty_$(corner),LEVEL=$(1) STEPPING=$(2) CORNER=$(corner) \
	  VIEW=$(4)/$(1)_$(corner).lib NETLIST=$(4)/$(1).v SPEF=$(4)/$(1).spef SDC=$(call handoff_view_sdc,$(1),$(2)) \
	  LIBS="$(call handoff_libs,$(1),$(2),$(corner))" STA="$$(STA) -threads $$(HANDOFF_THREADS)" PLATFORM_DIR=$(PLATFORM_DIR),\
	  $$(PYTHON) tests/handoff/check_liberty.py)
)

# MANIFEST
$(4)/MANIFEST.txt: $(foreach suffix,.gds .spef .v .pg.v .lef $(foreach c,$(PNR_VIEW_CORNERS),_$(c).lib) \
    $(foreach m,$(HANDOFF_MODES),_$(m).sdc),$(4)/$(1)$(suffix)) \
    $(5)/check_lef.rpt $(5)/check_netlist.rpt $(foreach c,$(PNR_VIEW_CORNERS),$(5)/check_liberty_$(c).rpt) \
    $(foreach m,$(HANDOFF_MODES),$(5)/check_sdc_$(m).rpt) flow/scripts/handoff_manifest.py
	$$(PYTHON) flow/scripts/handoff_manifest.py --level $(1) --stepping $(2) --database $(3)/6_final.odb \
	  --scripts $$(firstword $$(wildcard $(3)/scripts/6_final) $(3)/scripts) --folder $(4) \
	  --checks $(5)/check_lef.rpt $(foreach c,$(PNR_VIEW_CORNERS),$(5)/check_liberty_$(c).rpt) $(5)/check_netlist.rpt \
	  $(foreach m,$(HANDOFF_MODES),$(5)/check_sdc_$(m).rpt)
endef

$(foreach l,$(LEVELS),$(foreach s,$(HANDOFF_STEPPINGS),$(eval $(call handoff_rules,$(l),$(s),$(call handoff_source,$(l),$(s)),$(call handoff_dir,$(l),$(s)),$(call handoff_work,$(l),$(s))))))

# TARGETS
.PHONY: handoff $(foreach l,$(LEVELS),$(foreach s,$(HANDOFF_STEPPINGS),handoff-$(l)_$(s)))
$(foreach l,$(LEVELS),$(foreach s,$(HANDOFF_STEPPINGS),$(eval handoff-$(l)_$(s): $(call handoff_dir,$(l),$(s))/MANIFEST.txt)))
handoff: $(foreach l,$(LEVELS),$(foreach s,$(HANDOFF_STEPPINGS),handoff-$(l)_$(s)))
