# Flow configuration for copepodin_cal

DESIGN    := copepodin_cal
THREADS   ?= 8
BUILD_DIR ?= build/$(DESIGN)

# Sources and constraints
RTL_FILES ?= $(shell python3 flow/scripts/rtl_files.py)
FLOW_SDC  ?= constraints/$(DESIGN)_flow.sdc
SCAN_SDC  ?= constraints/scan_shift.sdc
SDC_HELPER_DIR ?= /opt/signoff

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VT_LIST      := L R SL
VT_NAMES     := LVT RVT SLVT

# Slow-corner Liberty, first threshold first (it gives flops, taps and clock buffers)
lib_group = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
SLOW_LIBS := $(foreach vt,$(VT_NAMES),$(call lib_group,$(vt),SS))
FAST_LIBS := $(foreach vt,$(VT_NAMES),$(call lib_group,$(vt),FF))
TYP_LIBS  := $(foreach vt,$(VT_NAMES),$(call lib_group,$(vt),TT))

# Macros
MACROS     := fakeregfile_64x64 fakeram7_128x64 fakeram_256x128
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS  := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
RC_RULES  := $(PLATFORM_DIR)/rcx_patterns.rules

# Cells that synthesis and repair must not use. DFFHQx4 has no scan twin, SDF* come in by the scan swap.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_L
CLOCK_GATE_MIN_BITS := 8
CLOCK_GATE_SCOPE := u_cfg
SYNTH_EFFORT ?= medium
