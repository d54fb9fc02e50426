SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.NOTINTERMEDIATE:
.DEFAULT_GOAL := all

# Yosys's ABC hangs on a long TMPDIR.
export TMPDIR := /tmp

# Results live under /var/cache, which outlasts the work tree; build is a link there.
BUILD := build
BUILD_CACHE ?= /var/cache/lindau-vse/build
ifeq ($(BUILD)$(wildcard build),build)
  $(shell mkdir -p $(BUILD_CACHE) && ln -s $(BUILD_CACHE) build)
endif

LEVELS := vse_lane vse_merge vse
PYTHON ?= $(or $(PYTHON_EXE),python3)
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
THREADS ?= 4
# Pins the tools to cores on a shared machine, for example PIN="taskset -c 8-11".
PIN ?=

include flow/platform.mk
include flow/synth.mk
include flow/pnr.mk
include flow/gate.mk
include flow/targets.mk
include flow/checks.mk
include flow/backend.mk
include flow/eco.mk
include flow/signoff.mk
include flow/release.mk
include flow/handoff.mk

# CONTENT STAMPS
# A stage depends on its stamp, which flow/scripts/stamp.sh rewrites only when
# the hash of the stage's inputs or settings changes.
STAMP := flow/scripts/stamp.sh
.PHONY: FORCE
FORCE:

# SYNTHESIS
$(BUILD)/%/1_synth.inputs.sha: FORCE
	@$(STAMP) $@ "$(call synth_settings,$*)" $(call synth_inputs,$*)

# The run also writes the cell counts (1_synth.stat) and the synchronizer flops
# that stay plain (1_synth.synchronizers). They are not targets of their own,
# since make remakes a sibling of a pattern group whose stamp it has checked.
$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.inputs.sha
	@mkdir -p $(BUILD)/$*/logs
	@echo "yosys synth $* > $(BUILD)/$*/logs/1_synth.log"
	@DESIGN=$* OUTPUT_DIR=$(BUILD)/$* RTL_FILES="$(call level_rtl,$*)" BLACKBOXES="$(BLACKBOXES_$*)" \
	  SYNCHRONIZERS="$(SYNCHRONIZERS)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DFF_LIB="$(SYNTH_DFF_LIB)" \
	  MACRO_LIBS="$(MACRO_LIBS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" CLOCK_PERIOD=$(SYNTH_CLOCK_PERIOD) \
	  ADDER_MAP="$(SYNTH_ADDER_MAP)" TIE_HIGH="$(TIE_HIGH)" TIE_LOW="$(TIE_LOW)" BUFFER_CELL=$(BUFFER_CELL) \
	  $(PIN) $(YOSYS) -c flow/scripts/synth.tcl > $(BUILD)/$*/logs/1_synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/logs/1_synth.log; exit 1; }
	$(PYTHON) flow/scripts/synth_stat.py $(BUILD)/$*/1_synth.stat.json $(BUILD)/$*/1_synth.synchronizers \
	  $(BUILD)/$*/1_synth.stat $(SYNTH_LIBS) $(MACRO_LIBS)

# NETLIST TIMING
# The top is timed flat, with the partitions' netlists.
$(BUILD)/%/1_synth.timing.inputs.sha: $(BUILD)/%/1_synth.v FORCE
	@$(STAMP) $@ "$(call timing_settings,$*)" $(call timing_inputs,$*)

$(BUILD)/vse/1_synth.timing.inputs.sha: $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/1_synth.v)

$(BUILD)/%/1_synth.summary.txt: $(BUILD)/%/1_synth.timing.inputs.sha
	@echo "openroad synth_timing $* > $(BUILD)/$*/logs/1_synth_timing.log"
	@LEVEL=$* BUILD_DIR=$(BUILD)/$* REPORT=$(BUILD)/$*/1_synth.timing.txt THREADS=$(THREADS) \
	  NETLISTS="$(call timing_netlists,$*)" SDC=flow/constraints/$*.sdc \
	  LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" LIBS="$(SLOW_LIBS)" \
	  $(PIN) $(OPENROAD) -no_init -no_splash -exit flow/scripts/synth_timing.tcl \
	  > $(BUILD)/$*/logs/1_synth_timing.log 2>&1 || { tail -20 $(BUILD)/$*/logs/1_synth_timing.log; exit 1; }
	cat $(BUILD)/$*/1_synth.stat $(BUILD)/$*/1_synth.timing.txt > $@

# TARGETS
.PHONY: all synth $(foreach l,$(LEVELS),synth-$(l)) ci
all: synth $(foreach l,$(LEVELS),place-$(l))
synth: $(foreach l,$(LEVELS),synth-$(l))
$(foreach l,$(LEVELS),$(eval synth-$(l): $(BUILD)/$(l)/1_synth.summary.txt))

# Sign-off's quick groups, the main partition through placement with its gates, and the
# early checks of every level, as tests/ci.sh runs them.
ci:
	bash tests/ci.sh
