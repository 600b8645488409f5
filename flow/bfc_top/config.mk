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

# Outline by the floorplan rule of the plan, from measured areas. The
# narrower outline (W x 0.94 H) holds the four partitions, the channels and
# the top's own cells, taps and macros at 54%; the base adds the empty north
# strip and is 1.6 times as wide as it is high. The top's own cells are
# those of a trial placement of the synthesized netlist after buffering,
# before timing repair. W and H are rounded up to the site (0.054 um) and
# row (0.27 um) grid.
#
#   partition, measured           241.488 x 162.000 um                            39,121 um2
#   four partitions                                                              156,484 um2
#   channels, 12 um wide          12 (2 x 241.488 + 12) + 12 x 2 x 162.000         9,828 um2
#   top's own cells, placed                                                       14,570 um2
#   top's own taps                                                                   288 um2
#   top's own macros                                                               7,412 um2
#   top's own area at 54%         22,270 / 0.54                                   41,241 um2
#   narrower outline, W x 0.94 H  sum of the above                               207,553 um2
#   H                             sqrt(207,553 / (1.6 x 0.94))                    371.485 um
#   W                             1.6 H                                           594.376 um
#   base die, on the grid         594.378 x 371.520 um                           220,823 um2
#   narrower die                  594.378 x 349.229 um                           207,574 um2
#   top's own utilization         narrower die                                        54.0 %
#   columns beside partitions     594.378 - 2.16 - 2 x 241.488 - 12                97.242 um
#   room below the strip          349.229 - 1.08 - 2 x 162.000 - 12                12.149 um
export DIE_AREA          = 0 0 594.378 371.520
export CORE_AREA         = 1.080 1.080 593.298 370.440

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
export PRE_DETAIL_PLACE_TCL  = $(BFC_ROOT)/flow/bfc_top/legalize.tcl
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
export PRE_CTS_TCL           = $(BFC_ROOT)/flow/bfc_top/clock.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(BFC_ROOT)/flow/bfc_top/legalize.tcl
export POST_CTS_TCL          = $(BFC_ROOT)/flow/bfc_top/clock.tcl

# ----------------------------------------------------------------
# Final report
# ----------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL  = $(BFC_ROOT)/flow/bfc_top/final.tcl
