# ASAP7 views for synthesis and layout

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# Threshold flavours. The first gives flops, taps and fill. Synthesis may
# take fewer than repair, which then spends the fast flavour only where a
# path needs it.
ASAP7_USE_VT ?= RVT LVT
SYNTH_VT ?= $(ASAP7_USE_VT)

TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF = $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef)
ALL_SC_LEF = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SC_GDS = $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
ALL_SC_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Liberty of one corner (SS, TT or FF), for the flavours in $(2)
asap7_libs = $(foreach vt,$(or $(2),$(ASAP7_USE_VT)),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SS_LIB_FILES = $(call asap7_libs,SS)
TT_LIB_FILES = $(call asap7_libs,TT)
FF_LIB_FILES = $(call asap7_libs,FF)
SYNTH_LIB_FILES = $(call asap7_libs,SS,$(SYNTH_VT))

# Memory macros, typical views only
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeregfile_64x64
MACRO_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

PRIMARY_VT_TAG = $(subst VT,,$(firstword $(ASAP7_USE_VT)))
TAP_CELL_NAME = TAPCELL_ASAP7_75t_$(PRIMARY_VT_TAG)
PLACE_SITE = asap7sc7p5t
SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Cells kept out of synthesis and repair. DFFHQx4 has no scan twin, and the
# scan flops and gates come in by name only.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# Filler cells of every flavour in use, since the filler beside a cell must
# carry its threshold implant. The one-site filler is among the don't-use
# patterns above, so the fill step frees it by name.
FILL_CELLS = $(foreach vt,$(ASAP7_USE_VT),FILLER_ASAP7_75t_$(subst VT,,$(vt)) FILLERxp5_ASAP7_75t_$(subst VT,,$(vt)))
