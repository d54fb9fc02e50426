# ECOS ON ROUTED DATABASES
# flow/scripts/eco.tcl repairs a routed level on its extracted parasitics, routes
# the changed nets incrementally and writes a final database, netlist, DEF,
# SPEF and GDS of its own, with a summary in reports/eco_summary.rpt.
#
# - The top's closure ECO of stepping A, $(BUILD)/vse_a: the top's route stage
#   does not repair on the global route's wires (it did not finish there), so
#   its routed database is repaired here, with setup buffering. vse_a is the
#   top's stepping A database for sign-off.
# - Stepping B's ECO of each level, $(BUILD)/<level>_b, from the level's
#   stepping A database (the top's from vse_a), for stepping B's hold
#   uncertainty and data transition limit. make eco-b-<level> then holds the
#   ECO to its size limits.

ECO_PARTITION_GDS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)_b/6_final.gds)

# Stepping A database of each level: the top's closure ECO, a partition's final stage.
stepping_a_dir = $(if $(filter vse,$(1)),$(BUILD)/vse_a,$(BUILD)/$(1))

# Useful skew in the top's closure ECO (flow/scripts/port_clocks.tcl,
# early_launch): the register port's access address registers launch into
# the register file's word clock gates across the die (about 200 um, 690 ps of
# data path at SS) and were clocked 650 to 706 ps into the tree, against a
# mean near 570 ps, behind two clock nets of about 70 um each; run 10b missed
# setup there by 66.9 ps. Their own inputs, from the register port's request
# handshake, had 390 ps of setup slack at SS and hold is repaired after.
# The loader's read pointer launches into the query bus driver's data
# registers and clock gate, and missed setup there by 9.7 ps in run 14c (7.8 ps
# in run 13b); its own input had 437.7 ps of setup slack at SS, and the paths
# out of it 45.0 ps of hold at FF or more.
ECO_EARLY_LAUNCH_vse := u_reg_port/access_addr* u_loader/u_buffer/read_pointer_reg

# $(1) level, $(2) start folder, $(3) ECO folder, $(4) stepping, $(5) GDS of the
# partitions, $(6) empty, or "data" for a round that leaves the clock tree as it is
eco_clock_edits = $(if $(filter A,$(1)),$(if $(filter data,$(2)),0,1),0)
eco_env = $(call backend_env,$(1)) \
  BUILD_DIR=$(2) \
  ECO_DIR=$(3) \
  STEPPING=$(4) \
  ECO_SETUP_BUFFERING=$(if $(filter A,$(4)),1,0) \
  ECO_PORT_CLOCKS=$(call eco_clock_edits,$(4),$(6)) \
  ECO_CLOCK_SLEW=$(call eco_clock_edits,$(4),$(6)) \
  ECO_PORT_CLOCKS_EARLY=$(if $(and $(filter vse,$(1)),$(filter A,$(4)),$(filter data,$(6))),30) \
  ECO_EARLY_LAUNCH="$(if $(filter 1,$(call eco_clock_edits,$(4),$(6))),$(ECO_EARLY_LAUNCH_$(1)))" \
  ECO_ROUTE_END_ITER=$(if $(filter A,$(4)),16) \
  ECO_PARTITION_HOLD_MARGIN=$(if $(filter vse,$(1)),20) \
  ECO_PARTITION_OUTPUT_HOLD_MARGIN=$(if $(filter vse,$(1)),5) \
  ECO_CLEANUP_ROUNDS=0 \
  ECO_EXTRACTED_SLEW_FIRST=$(if $(and $(filter vse,$(1)),$(or $(filter B,$(4)),$(filter data,$(6)))),1,0) \
  OPENROAD=$(OPENROAD) \
  GDS_FILES="$(CELL_GDS) $(if $(filter vse,$(1)),$(5))" \
  $(if $(filter vse,$(1)),$(if $(filter B,$(4)),SLOW_LIBS="$(SLOW_LIBS) $(call partition_b_libs,SS)" \
    FAST_LIBS="$(FAST_LIBS) $(call partition_b_libs,FF)"))

# STEPPING B TIMING VIEWS
# Each partition's views written from its stepping B database, one corner a
# session as for stepping A (flow/scripts/views.tcl), for the top's stepping B
# ECO and sign-off. The abstract stays stepping A's: outline and pins are frozen.
partition_b_libs = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)_b/views/$(p)_$(1).lib)
define eco_view_rule
$(BUILD)/$(1)_b/views/$(1)_$(2).lib: $(BUILD)/$(1)_b/6_final.odb flow/constraints/$(1).sdc flow/scripts/views.tcl
	@mkdir -p $(BUILD)/$(1)_b/logs $(BUILD)/$(1)_b/views
	@echo "openroad views $(1) stepping B $(2) > $(BUILD)/$(1)_b/logs/views_$(2).log"
	@$$(call pnr_env,$(1),$(2)) BUILD_DIR=$(BUILD)/$(1)_b CORNER=$(2) STEPPING=B $$(PIN) $$(OPENROAD) -no_init -no_splash -exit \
	  flow/scripts/views.tcl > $(BUILD)/$(1)_b/logs/views_$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)_b/logs/views_$(2).log; exit 1; }
endef
$(foreach p,$(PARTITIONS),$(foreach c,$(PNR_VIEW_CORNERS),$(eval $(call eco_view_rule,$(p),$(c)))))
.PHONY: views-b
views-b: $(foreach p,$(PARTITIONS),$(foreach c,$(PNR_VIEW_CORNERS),$(BUILD)/$(p)_b/views/$(p)_$(c).lib))

# $(1) level, $(2) start folder, $(3) ECO folder, $(4) stepping, $(5) GDS of the
# partitions, $(6) as for eco_env
define eco_rule
$(3)/6_final.odb: $(2)/6_final.odb flow/constraints/$(1).sdc flow/scripts/eco.tcl flow/scripts/port_clocks.tcl flow/scripts/stream_gds.tcl
	@mkdir -p $(3)/logs
	@echo "openroad eco $(1) stepping $(4) > $(3)/logs/eco.log"
	@rm -rf $(3)/scripts && mkdir -p $(3)/scripts && cp flow/scripts/*.tcl $(3)/scripts/
	@$$(call eco_env,$(1),$(2),$(3),$(4),$(5),$(6)) $$(PIN) $$(OPENROAD) -no_init -no_splash -exit $(3)/scripts/eco.tcl \
	  > $(3)/logs/eco.log 2>&1 || { tail -20 $(3)/logs/eco.log; exit 1; }

$(3)/6_final.v $(3)/6_final.def $(3)/6_final.spef $(3)/6_final.gds: $(3)/6_final.odb ;
endef

# The top's closure ECO runs twice as well. The first round, vse_a1, balances
# the clock tree on the extracted wires and repairs the data paths on the
# estimate; the second, on the first's routed and extracted database, repairs
# data slew, setup and hold again and leaves the tree as it is. On run 14d one
# round read +1.4 ps of hold at FF on its estimate and -1.7 ps (11 endpoints)
# after its own reroute and extraction, and sign-off read -0.3 ps of hold and
# -6.7 ps of setup on paths that the round's estimate had passed.
# The second round repairs slew on the first round's extracted wires before
# its repair on the estimate, as the stepping B rounds do: on run 20 the
# estimate put a BUFx16f ahead of the query bus driver's 28-load select net,
# which the first round had left at 164.7 ps, the extracted repair then read
# that net on the estimate and passed it, and routed it read 179.6 ps and
# cost the query bus data registers 44 ps of setup.
$(eval $(call eco_rule,vse,$(BUILD)/vse,$(BUILD)/vse_a1,A,$(PARTITION_GDS)))
$(eval $(call eco_rule,vse,$(BUILD)/vse_a1,$(BUILD)/vse_a,A,$(PARTITION_GDS),data))
$(foreach l,$(PARTITIONS),$(eval $(call eco_rule,$(l),$(call stepping_a_dir,$(l)),$(BUILD)/$(l)_b,B,$(ECO_PARTITION_GDS))))

# The top's stepping B ECO runs in four rounds: each round after the first,
# on the previous round's routed and extracted database, repairs what that
# round's reroute left. On run 14c's closure ECO database one round left 64
# data pins over 100 ps after its reroute (worst 252.4 ps), where its
# estimate had left 3; on run 16 two rounds left 68 and then 20; on run 20
# three rounds left 50, 6 and then 1 (100.7 ps at u_reg_file/place7041/A).
$(eval $(call eco_rule,vse,$(BUILD)/vse_a,$(BUILD)/vse_b1,B,$(ECO_PARTITION_GDS)))
$(eval $(call eco_rule,vse,$(BUILD)/vse_b1,$(BUILD)/vse_b2,B,$(ECO_PARTITION_GDS)))
$(eval $(call eco_rule,vse,$(BUILD)/vse_b2,$(BUILD)/vse_b3,B,$(ECO_PARTITION_GDS)))
$(eval $(call eco_rule,vse,$(BUILD)/vse_b3,$(BUILD)/vse_b,B,$(ECO_PARTITION_GDS)))

$(BUILD)/vse_a1/6_final.odb $(BUILD)/vse_a/6_final.odb: $(PARTITION_GDS)
$(BUILD)/vse_b1/6_final.odb $(BUILD)/vse_b2/6_final.odb $(BUILD)/vse_b3/6_final.odb $(BUILD)/vse_b/6_final.odb: $(ECO_PARTITION_GDS) \
  $(call partition_b_libs,SS) $(call partition_b_libs,FF)

define eco_size_rule
eco-b-$(1): $$(BUILD)/$(1)_b/6_final.odb
	@cat $$(BUILD)/$(1)_b/reports/eco_summary.rpt
	@$$(MAKE) --no-print-directory target-eco-size START=$(call stepping_a_dir,$(1))/6_final.odb ECO=$$(BUILD)/$(1)_b/6_final.odb \
	  TARGET_BUILD=$$(BUILD)/$(1)_b/reports
endef
$(foreach l,$(LEVELS),$(eval $(call eco_size_rule,$(l))))

.PHONY: eco-a-vse $(foreach l,$(LEVELS),eco-b-$(l))
eco-a-vse: $(BUILD)/vse_a/6_final.odb
	@cat $(BUILD)/vse_a1/reports/eco_summary.rpt $(BUILD)/vse_a/reports/eco_summary.rpt
