# ASAP7 platform

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_HOME ?= /opt/orfs/flow

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_NAMES := LVT RVT SLVT

# Liberty by corner, every flavour
lib_files = $(foreach vt,$(VT_NAMES), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export LIBS_SS := $(call lib_files,SS)
export LIBS_FF := $(call lib_files,FF)
export LIBS_TT := $(call lib_files,TT)

export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE := 25

# Cells that no step may choose
# The xp and x1p cells crowd the pins of M1; DFFHQx4, the negative-edge
# and set/reset flops and the latches have no scan twin; clock gates come
# only from the RTL.
DONT_USE_COMMON := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*
# Flops are LVT.
DONT_USE_FLOP_VT := DFFHQN*_R DFFHQN*_SL SDFH*_R SDFH*_SL
export SYNTH_DONT_USE := $(DONT_USE_COMMON) $(DONT_USE_FLOP_VT) SDF*
export LAYOUT_DONT_USE := $(DONT_USE_COMMON) $(DONT_USE_FLOP_VT) ICG*

# Scan twins of the flops that synthesis may use
export SCAN_MAP := DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L \
                   DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L \
                   DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L

# SRAM macro, typical view only
export SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SRAM_LIB := $(LIB_DIR)/fakeram_256x128.lib
