# ================================================================
# config.mk - flow settings of the lane partition
# ================================================================

# The project's Makefile sets BFC_ROOT, VERILOG_FILES and the build folders.

# ----------------------------------------------------------------
# Design
# ----------------------------------------------------------------

export DESIGN_NAME       = bfc_part
export DESIGN_NICKNAME   = bfc_part
export PLATFORM          = asap7
export SDC_FILE          = $(BFC_ROOT)/constraints/bfc_part.func.sdc
export BFC_SDC           = $(SDC_FILE)

export ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                           $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                           $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export GDS_ALLOW_EMPTY   = fake.*

# ----------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------

# Low threshold voltage first: it gives the flops and the clock buffers.
export ASAP7_USE_VT          = LVT RVT SLVT
export CORNER                = WC
export SYNTH_HDL_FRONTEND    = slang
export SYNTH_HIERARCHICAL    = 1
export SYNTH_ARGS            = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock full and half adder cells are slower than mapped gates here.
export ADDER_MAP_FILE        =

# ----------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------

# Outline at 50% utilization from the netlist of the RTL freeze at
# 7d19594: 9,304 um2 of cells, 73 of taps and 10,861 of macros (CI flow at
# d8a1380) need a core of 40,476 um2, which is 245.754 x 164.700 um at the
# earlier outline's 1.49:1. The die adds four rows all round. The earlier
# outline (241.488 x 162.000 um) put the same netlist at 52.9%.
export DIE_AREA          = 0 0 247.914 166.860
export CORE_AREA         = 1.080 1.080 246.834 165.780

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5

export PRE_FLOORPLAN_TCL     = $(BFC_ROOT)/flow/bfc_part/setup.tcl
export FOOTPRINT_TCL         = $(BFC_ROOT)/flow/bfc_part/pins.tcl
export MACRO_PLACEMENT_TCL   = $(BFC_ROOT)/flow/bfc_part/floorplan.tcl
export MACRO_PLACE_HALO      = 4 4
export PDN_TCL               = $(BFC_ROOT)/flow/bfc_part/pdn.tcl

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------

# The blocked macro channels and the strip east of the tile ring leave
# about 14,400 um2 for 9,600 um2 of cells. The tile ring's cells are held
# north of the ring during global placement (flow/bfc_part/legalize.tcl).
export PLACE_DENSITY         = 0.70
export PRE_GLOBAL_PLACE_TCL  = $(BFC_ROOT)/flow/bfc_part/global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(BFC_ROOT)/flow/bfc_part/place.tcl
export PRE_DETAIL_PLACE_TCL  = $(BFC_ROOT)/flow/common/legalize.tcl
export POST_DETAIL_PLACE_TCL = $(BFC_ROOT)/flow/common/place_repair.tcl
export TNS_END_PERCENT       = 100
export SKIP_REPORT_METRICS   = 1

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------

export CORNERS               = WC BC
export WC_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL           = $(BFC_ROOT)/flow/bfc_part/clock.tcl
export POST_CTS_TCL          = $(BFC_ROOT)/flow/bfc_part/clock.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(BFC_ROOT)/flow/bfc_part/route.tcl

# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------

# With the channel mouths kept free, ten extra iterations left 43 units of
# overflow around tile buffer 2's mouth and 25 left none
# (runs/part-relayout.rst). The iterations stop once the overflow is gone.
# ASAP7 has no antenna rules.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 60 -congestion_report_iter_step 10 -allow_congestion -verbose

# Timing is repaired again on global-route parasitics, which read -322 ps
# at the tile buffers' write data and -130 ps at sts_busy where the
# placement estimate after the tree had met setup (runs/part-relayout.rst).
# Repairs left to the ECO on the routed database changed 1,446 nets, and
# the router did not converge on them.
export SKIP_INCREMENTAL_REPAIR = 0

export SKIP_ANTENNA_REPAIR   = 1
export HOLD_SLACK_MARGIN     = 15
