# ================================================================
# config.mk - flow settings of the top level
# ================================================================

# The project's Makefile sets BFC_ROOT, BFC_BUILD, BFC_PART_VIEWS (the
# partition's abstract and timing views), VERILOG_FILES and the build
# folders. The partition enters as the abstract and timing views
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
                           $(BFC_PART_VIEWS)/bfc_part.lef
export SRAM_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# Synthesis takes the partition as the black box of its slow view.
export ADDITIONAL_LIBS   = $(SRAM_LIBS) $(BFC_PART_VIEWS)/bfc_part_slow.lib
export GDS_ALLOW_EMPTY   = fake.*

# The finished partition's layout is merged into the top's GDS.
export ADDITIONAL_GDS    = $(BFC_BUILD)/bfc_part/6_final.gds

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

# Outline by the floorplan rule of the plan, from measured areas on the
# netlists of the RTL freeze at 7d19594. The narrower outline (W x 0.94 H)
# holds the four partitions at 50%, the channels and the top's own cells,
# taps and macros at 54%; the base adds the empty north strip and is 1.6
# times as wide as it is high. The partition holds 9,304 um2 of cells, 73
# of taps and 10,861 of macros (CI flow at d8a1380), and the top's own
# cells and taps are those of the ninth pass's placement
# (runs/top-ninth-pass.rst). W and H are rounded up to the site (0.054 um)
# and row (0.27 um) grid.
#
#   partition at 50%              247.914 x 166.860 um                            41,367 um2
#   four partitions                                                              165,468 um2
#   channels, 12 um wide          12 (2 x 247.914 + 12) + 12 x 2 x 166.860        10,099 um2
#   top's own cells, placed       ninth pass, measured                            11,588 um2
#   top's own taps                                                                   257 um2
#   top's own macros                                                               7,412 um2
#   top's own area at 54%         19,257 / 0.54                                   35,661 um2
#   narrower outline, W x 0.94 H  sum of the above                               211,228 um2
#   H                             sqrt(211,228 / (1.6 x 0.94))                    374.758 um
#   W                             1.6 H                                           599.613 um
#   base die, on the grid         599.616 x 374.760 um                           224,712 um2
#   narrower die                  599.616 x 352.274 um                           211,230 um2
#   columns beside partitions     599.616 - 2.16 - 2 x 247.914 - 12                89.628 um
#   room below the strip          352.274 - 1.08 - 2 x 166.860 - 12                 5.474 um
#
# The base die is over the locked goal of 216,650 um2 (3.7%), which came
# from the netlists of the first freeze; the partition of that freeze's
# outline (241.488 x 162.000 um) is at 52.9% and its global route
# overflowed (runs/part-north-row.rst).
export DIE_AREA          = 0 0 599.616 374.760
export CORE_AREA         = 1.080 1.080 598.536 373.680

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

export LAYER_PARASITICS_FILE = $(BFC_ROOT)/flow/bfc_top/parasitics.tcl

# The east units are fenced into the east column, where their cells fill
# about two thirds of the rows that its SRAMs leave, so the target density
# must lie above that.
export PLACE_DENSITY         = 0.72

# With the stock step bound (1.05) global placement diverged and reverted
# to a snapshot at 18.8% overflow, which left 19,925 cells over the
# partitions for the legalizer; at 1.02 it converged to 10% overflow with
# 196 cells over macros (runs/top-trunk.rst).
export MAX_PLACE_STEP_COEF   = 1.02
export POST_GLOBAL_PLACE_TCL = $(BFC_ROOT)/flow/bfc_top/place.tcl
export PRE_DETAIL_PLACE_TCL  = $(BFC_ROOT)/flow/common/legalize.tcl
export POST_DETAIL_PLACE_TCL = $(BFC_ROOT)/flow/bfc_top/detail_place.tcl
export TNS_END_PERCENT       = 100
export SKIP_REPORT_METRICS   = 1

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------

export CORNERS               = WC BC
export WC_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(BFC_PART_VIEWS)/bfc_part_fast.lib
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN     = 15
export PRE_CTS_TCL           = $(BFC_ROOT)/flow/bfc_top/clock.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(BFC_ROOT)/flow/bfc_top/route.tcl
export POST_CTS_TCL          = $(BFC_ROOT)/flow/bfc_top/clock.tcl

# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------

# Global routing may end with overflow, so that its congestion map can be
# read; the detailed router is only started on a global route without
# overflow, and runs to convergence.
# Timing repair after global routing is skipped: after the tree the
# clock-gate enables missed by up to 965 ps through clock skew
# (runs/top-clock-gates.rst), which repair could not recover, and it ran
# for hours. Setup and hold are repaired after the tree. ASAP7 has no
# antenna rules.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR   = 1

# ----------------------------------------------------------------
# Final report
# ----------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL  = $(BFC_ROOT)/flow/bfc_top/final.tcl
