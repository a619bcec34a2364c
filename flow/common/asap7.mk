# ===========================================================================
# asap7.mk : kit views and cell choices of both levels
# ===========================================================================

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7_DIR)/lib/NLDM
ASAP7_LEF := $(ASAP7_DIR)/lef

# LVT is the base threshold and comes first, so that flops, ties and
# clock buffers are LVT; SLVT is held to 35% of the cells.
VT_TAGS := L R SL

# $(call std_libs,SS|TT|FF)
std_libs = $(foreach vt,$(VT_TAGS), \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)

SLOW_STD_LIBS    := $(call std_libs,SS)
TYPICAL_STD_LIBS := $(call std_libs,TT)
FAST_STD_LIBS    := $(call std_libs,FF)

TECH_LEF_FILE := $(ASAP7_LEF)/asap7_tech_1x_201209.lef
STD_LEF_FILES := $(foreach vt,$(VT_TAGS),$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PLATFORM_RC   := $(ASAP7_DIR)/setRC.tcl

# $(call macro_libs,NAMES) and $(call macro_lefs,NAMES)
macro_libs = $(foreach name,$(1),$(ASAP7_LIB)/$(name).lib)
macro_lefs = $(foreach name,$(1),$(ASAP7_LEF)/$(name).lef)

# ---------------------------------------------------------------------------
# Cell choices
# ---------------------------------------------------------------------------

# DFFHQx4 has no scan twin and the scan flops have no asynchronous reset,
# so synthesis maps only to flops that swap one for one to SDFH.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*

# The layout may size the scan flops, but never maps back to DFFHQx4, and
# adds no SLVT buffers (flow/common/repair_settings.tcl).
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* SDFL* \
  BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL HB*_ASAP7_75t_SL

CLOCK_GATE_CELL := ICGx1_ASAP7_75t_L
TIE_HIGH_CELL   := TIEHIx1_ASAP7_75t_L H
TIE_LOW_CELL    := TIELOx1_ASAP7_75t_L L
