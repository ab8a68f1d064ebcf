# ASAP7 VIEWS
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SC_GDS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SETRC_TCL = $(PLATFORM_DIR)/setRC.tcl
TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt

# Thresholds by tag: R, L and SL
VT_TAGS ?= R L
vt_name = $(patsubst SL,SLVT,$(patsubst L,LVT,$(patsubst R,RVT,$(1))))

# SS for setup, FF for hold
CORNERS ?= slow fast
corner_libs = $(foreach vt,$(call vt_name,$(VT_TAGS)), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS = $(call corner_libs,SS)
FAST_LIBS = $(call corner_libs,FF)
TYPICAL_LIBS = $(call corner_libs,TT)

# CELLS
TAP_CELL = TAPCELL_ASAP7_75t_R
# Fill goes in after routing, so no decap, whose shapes can break spacing to wires
FILL_CELLS = $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
TIE_CELLS = TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
