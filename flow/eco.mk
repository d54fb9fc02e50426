# STEPPING B ECO
# Each level's final database is repaired for stepping B's hold uncertainty and
# data transition limit into $(BUILD)/<level>_b, with the same database,
# netlist, DEF and GDS as the final stage and a summary in reports/eco_summary.rpt.
# make eco-b-<level> then holds the ECO to its size limits.

ECO_PARTITION_GDS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)_b/6_final.gds)

# The top's GDS takes in the partitions' stepping B GDS.
eco_env = $(call backend_env,$(1)) \
  ECO_DIR=$(BUILD)/$(1)_b \
  STEPPING=B \
  OPENROAD=$(OPENROAD) \
  GDS_FILES="$(CELL_GDS) $(if $(filter vse,$(1)),$(ECO_PARTITION_GDS))"

define eco_rules
$$(BUILD)/$(1)_b/6_final.odb: \
    $$(BUILD)/$(1)/6_final.odb flow/constraints/$(1).sdc flow/scripts/eco_b.tcl
	@mkdir -p $$(BUILD)/$(1)_b/logs
	@echo "openroad eco_b $(1) > $$(BUILD)/$(1)_b/logs/eco_b.log"
	@rm -rf $$(BUILD)/$(1)_b/scripts && mkdir -p $$(BUILD)/$(1)_b/scripts && cp flow/scripts/*.tcl $$(BUILD)/$(1)_b/scripts/
	@$$(call eco_env,$(1)) $$(PIN) $$(OPENROAD) -no_init -no_splash -exit $$(BUILD)/$(1)_b/scripts/eco_b.tcl \
	  > $$(BUILD)/$(1)_b/logs/eco_b.log 2>&1 || { tail -20 $$(BUILD)/$(1)_b/logs/eco_b.log; exit 1; }

$$(BUILD)/$(1)_b/6_final.v $$(BUILD)/$(1)_b/6_final.def $$(BUILD)/$(1)_b/6_final.gds: $$(BUILD)/$(1)_b/6_final.odb ;

eco-b-$(1): $$(BUILD)/$(1)_b/6_final.odb
	@cat $$(BUILD)/$(1)_b/reports/eco_summary.rpt
	@$$(MAKE) --no-print-directory target-eco-size START=$$(BUILD)/$(1)/6_final.odb ECO=$$(BUILD)/$(1)_b/6_final.odb \
	  TARGET_BUILD=$$(BUILD)/$(1)_b/reports
endef
$(foreach l,$(LEVELS),$(eval $(call eco_rules,$(l))))

$(BUILD)/vse_b/6_final.odb: $(ECO_PARTITION_GDS)

.PHONY: $(foreach l,$(LEVELS),eco-b-$(l))
