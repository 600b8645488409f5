# ================================================================
# config.mk - flow settings of the top level
# ================================================================

# The project's Makefile sets BFC_ROOT, BFC_BUILD, VERILOG_FILES and the
# build folders. The partition enters as the abstract and timing views
# written from its placed database, so its RTL is not read here.

# ----------------------------------------------------------------
# Design
# ----------------------------------------------------------------

export DESIGN_NAME       = bfc_top
export DESIGN_NICKNAME   = bfc_top
export PLATFORM          = asap7
export SDC_FILE          = $(BFC_ROOT)/constraints/bfc_top.func.sdc
export BFC_SDC           = $(SDC_FILE)

export ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                           $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                           $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                           $(BFC_BUILD)/bfc_part/bfc_part.lef
export SRAM_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# Synthesis takes the partition as the black box of its slow view.
export ADDITIONAL_LIBS   = $(SRAM_LIBS) $(BFC_BUILD)/bfc_part/bfc_part_slow.lib
export GDS_ALLOW_EMPTY   = fake.*

# ----------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------

export ASAP7_USE_VT          = LVT RVT SLVT
export CORNER                = WC
export SYNTH_HDL_FRONTEND    = slang
export SYNTH_HIERARCHICAL    = 1
export SYNTH_ARGS            = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE        =

# ----------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------

# Two rows of partitions (162.0 um) and a 12 um channel fill 94% of the
# height, so the north strip of 6% stays free; the width is 1.6 times the
# height.
export DIE_AREA          = 0 0 574.128 358.830
export CORE_AREA         = 1.080 1.080 573.048 357.750

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

export PRE_FLOORPLAN_TCL     = $(BFC_ROOT)/flow/bfc_top/setup.tcl
export FOOTPRINT_TCL         = $(BFC_ROOT)/flow/bfc_top/pins.tcl
export MACRO_PLACEMENT_TCL   = $(BFC_ROOT)/flow/bfc_top/floorplan.tcl
export PDN_TCL               = $(BFC_ROOT)/flow/bfc_top/pdn.tcl

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(BFC_ROOT)/flow/bfc_top/place.tcl
export POST_DETAIL_PLACE_TCL = $(BFC_ROOT)/flow/common/place_repair.tcl
export TNS_END_PERCENT       = 100
export SKIP_REPORT_METRICS   = 1

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------

export CORNERS               = WC BC
export WC_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(BFC_BUILD)/bfc_part/bfc_part_fast.lib
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN     = 15
