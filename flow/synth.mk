# RTL
# Each level reads the files of its design description, the package first.
level_rtl = rtl/vse_pkg.sv $(filter-out rtl/vse_pkg.sv,$(shell $(PYTHON) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))

# The top maps its own logic only; the partitions are black boxes with the ports of their RTL.
BLACKBOXES_vse := $(PARTITIONS)
SYNCHRONIZERS := vse_sync vse_reset_sync

# MAPPING
# ABC's delay target is the core clock period in ps. The kit's full and half
# adder map cost the MAC array 210 ps and the lane list 170 ps of netlist
# slack against ABC's own adders, so it is left out.
SYNTH_CLOCK_PERIOD := 937
SYNTH_ADDER_MAP :=

synth_inputs = designs/$(1).json $(call level_rtl,$(1)) flow/scripts/synth.tcl flow/scripts/synth_stat.py \
  $(SYNTH_LIBS) $(MACRO_LIBS) $(SYNTH_ADDER_MAP)
synth_settings = design $(1); black boxes $(BLACKBOXES_$(1)); synchronizers $(SYNCHRONIZERS); \
  period $(SYNTH_CLOCK_PERIOD); dont use $(DONT_USE_CELLS); ties $(TIE_HIGH) $(TIE_LOW); buffer $(BUFFER_CELL); \
  $(shell $(YOSYS) -V)

# NETLIST TIMING
timing_netlists = $(if $(filter vse,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/1_synth.v)) $(BUILD)/$(1)/1_synth.v
timing_inputs = $(call timing_netlists,$(1)) $(BUILD)/$(1)/1_synth.stat $(BUILD)/$(1)/1_synth.synchronizers flow/constraints/$(1).sdc \
  flow/scripts/synth_timing.tcl flow/scripts/scan_swap.tcl $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLOW_LIBS)
timing_settings = level $(1); $(shell $(OPENROAD) -version)
