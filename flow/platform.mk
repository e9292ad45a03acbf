# asap7 kit files for every level

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
            $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
            $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

VT_TAGS = RVT LVT SLVT
cell_libs = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SS = $(call cell_libs,SS)
LIBS_FF = $(call cell_libs,FF)
LIBS_TT = $(call cell_libs,TT)

# the memory views are typical only and serve every corner
LANE_MACROS = fakeram7_64x256 fakeregfile_64x64
ALLOC_MACROS = fakeregfile_128x64 fakeram_256x64
macro_libs = $(foreach m,$(1),$(LIB_DIR)/$(m).lib)
macro_lefs = $(foreach m,$(1),$(LEF_DIR)/$(m).lef)

TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL = $(PLATFORM_DIR)/setRC.tcl
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

SITE = asap7sc7p5t
TAP_CELL = TAPCELL_ASAP7_75t_R
PORT_BUFFER = BUFx4_ASAP7_75t_R

# cells kept out of every netlist: the smallest drive strengths, which crowd
# the pins, flops without a scan twin or with an asynchronous control, and latches
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
