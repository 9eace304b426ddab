# ============================================================================
# kit.mk
# ASAP7 views and cell choices used by the flow
# ============================================================================

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# RVT comes first, so its cells give the defaults where a step takes one flavour.
VT_FLAVOURS := R L SL

cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_$(2)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_$(2)_nldm_220123.lib

SS_LIB_FILES := $(foreach vt,$(VT_FLAVOURS),$(call cell_libs,$(vt),SS))
FF_LIB_FILES := $(foreach vt,$(VT_FLAVOURS),$(call cell_libs,$(vt),FF))

MACROS          := fakeram_256x64 fakeram_256x128 fakeram7_64x256
MACRO_LIB_FILES := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

TECH_LEF   := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The banks have no layout in the kit and stay black boxes in the GDS.
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS     := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# ----------------------------------------------------------------------------
# Cells kept out
# ----------------------------------------------------------------------------

# The smallest drive strengths crowd M1 and M2 pin access, as in the kit's
# own flow. Flops without a scan twin of the same output polarity, latches
# and asynchronous-reset flops are not inferred, and scan flops and clock
# gates come only from the scan stage and the RTL.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* \
                  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*

export PLATFORM_DIR SS_LIB_FILES FF_LIB_FILES MACRO_LIB_FILES
export TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE_CELLS
