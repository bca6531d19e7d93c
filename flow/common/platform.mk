# asap7 platform files, read in place
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# threshold flavours, first one gives flops, ties and buffers
VT_TAGS := L R SL
VT_NAMES := LVT RVT SLVT

lib_set = $(foreach vt,$(VT_NAMES),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SLOW_LIBS := $(call lib_set,SS)
FAST_LIBS := $(call lib_set,FF)

# the fakeram views are typical only and serve every corner
MACRO_NAMES := fakeram_256x64 fakeram_256x128
MACRO_LIBS := $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
MACRO_LEFS := $(foreach m,$(MACRO_NAMES),$(LEF_DIR)/$(m).lef)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SET_RC := $(PLATFORM_DIR)/setRC.tcl

# cells kept out of mapping and repair
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFHQNx2* DFFHQNx3* DHL* DLL*

export PLATFORM_DIR LIB_DIR SLOW_LIBS FAST_LIBS MACRO_LIBS MACRO_LEFS TECH_LEF CELL_LEFS MAKE_TRACKS SET_RC DONT_USE
