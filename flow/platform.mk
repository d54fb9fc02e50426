PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# THRESHOLD VOLTAGES
# The first flavour gives synthesis its cells, flops and clock buffers; the
# others are for timing repair.
VT_FLAVOURS := RVT LVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
PRIMARY_VT := $(firstword $(VT_FLAVOURS))

# LEF
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# LIBERTY
# Setup at SS (0.63 V, 100 C), hold at FF (0.77 V, 25 C).
cell_libs = \
  $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
SLOW_CELL_LIBS := $(foreach vt,$(VT_FLAVOURS),$(call cell_libs,$(vt),SS))
FAST_CELL_LIBS := $(foreach vt,$(VT_FLAVOURS),$(call cell_libs,$(vt),FF))
SYNTH_LIBS := $(call cell_libs,$(PRIMARY_VT),SS)
SYNTH_DFF_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_$(PRIMARY_VT)_SS_nldm_220123.lib

# The kit gives both SRAMs one typical view, read at every corner and derated in the SDC.
MACRO_LIBS := $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeregfile_128x64.lib
SLOW_LIBS := $(SLOW_CELL_LIBS) $(MACRO_LIBS)
FAST_LIBS := $(FAST_CELL_LIBS) $(MACRO_LIBS)

# PARTITION VIEWS AT THE TOP
# Written from each partition's database, one corner a session.
PARTITIONS := vse_lane vse_merge
PARTITION_LEFS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).lef)
partition_libs = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p)_$(1).lib)
TOP_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(PARTITION_LEFS)
TOP_SLOW_LIBS := $(SLOW_LIBS) $(call partition_libs,SS)
TOP_FAST_LIBS := $(FAST_LIBS) $(call partition_libs,FF)

# CELLS LEFT OUT
# DFFHQx4 has no scan twin, so flops map to DFFHQNx* and are swapped for SDFH.
# Scan flops and clock gates come only from the scan swap and the RTL.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TIE_HIGH := TIEHIx1_ASAP7_75t_$(call vt_tag,$(PRIMARY_VT)) H
TIE_LOW := TIELOx1_ASAP7_75t_$(call vt_tag,$(PRIMARY_VT)) L
BUFFER_CELL := BUFx2_ASAP7_75t_$(call vt_tag,$(PRIMARY_VT))

# HOLD CELLS
# The kit's delay cells fall under *xp* above. From the clock tree on they are
# freed for hold repair: one delay cell stands where three BUFx2 stood, so the
# port registers' hold buffers are fewer and legalize closer to their flops.
HOLD_CELLS := $(foreach n,1 2 3 4,HB$(n)xp67_ASAP7_75t_$(call vt_tag,$(PRIMARY_VT)))
ADDER_MAP := $(PLATFORM_DIR)/yoSys/cells_adders_$(call vt_tag,$(PRIMARY_VT)).v
