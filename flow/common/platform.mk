# ------------------------------------------------------------------------------
# platform.mk  ASAP7 libraries and views shared by every level
# ------------------------------------------------------------------------------

PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
LIB_DIR        := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR        := $(PLATFORM_DIR)/lef

# ------------------------------------------------------------------------------
# Threshold flavours
# ------------------------------------------------------------------------------

# The first flavour gives the registers, the clock tree and the taps.
VT_FLAVOURS    ?= RVT LVT SLVT
VT_TAG_RVT     := R
VT_TAG_LVT     := L
VT_TAG_SLVT    := SL
PRIMARY_VT_TAG  = $(VT_TAG_$(firstword $(VT_FLAVOURS)))

cell_libs       = $(foreach vt,$(VT_FLAVOURS), \
                    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

MACROS         := fakeregfile_128x64 fakeregfile_32x46

SLOW_CELL_LIBS  = $(call cell_libs,SS)
FAST_CELL_LIBS  = $(call cell_libs,FF)
MACRO_LIBS      = $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
FAST_MACRO_LIBS ?= $(MACRO_LIBS)

TECH_LEF       := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS       = $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef)
MACRO_LEFS      = $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

TRACKS_TCL     := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
WIRE_RC_TCL    := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES      := $(PLATFORM_DIR)/rcx_patterns.rules
TAP_CELL        = TAPCELL_ASAP7_75t_$(PRIMARY_VT_TAG)
SITE           := asap7sc7p5t

export PLATFORM_DIR SLOW_CELL_LIBS FAST_CELL_LIBS MACRO_LIBS FAST_MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS
export TRACKS_TCL WIRE_RC_TCL RCX_RULES TAP_CELL SITE
