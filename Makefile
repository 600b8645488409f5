# ================================================================
# Makefile - Boarfish-COMP implementation flow
# ================================================================

FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build
NUM_CORES ?= 4

ROOT      := $(CURDIR)

# The project's own checks that make signoff runs after the sign-off command
OWN_CHECKS ?= floorplan-check constraints-check constraints-check-top measure-utilization measure-channels measure-slvt \
              measure-clock-arrival flat-timing scan-shift-part scan-shift-top four-state
BUILD_DIR := $(abspath $(BUILD))

# ----------------------------------------------------------------
# Sources
# ----------------------------------------------------------------

TOP_RTL  := $(wildcard rtl/bfc_top.sv rtl/bfc_ingress*.sv rtl/bfc_pass*.sv \
              rtl/bfc_merge*.sv rtl/bfc_huff*.sv rtl/bfc_outlier.sv \
              rtl/bfc_egress*.sv rtl/bfc_regs*.sv)
PART_RTL := rtl/bfc_pkg.sv $(filter-out rtl/bfc_pkg.sv $(TOP_RTL),$(wildcard rtl/*.sv))

# The top reads the partition as a black box, so only the files it uses
TOP_SHARED := rtl/bfc_pkg.sv rtl/bfc_clock_gate.sv rtl/bfc_sync.sv rtl/bfc_reset_sync.sv \
              rtl/bfc_sram_fakeregfile_128x64.sv rtl/bfc_sram_fakeram7_256x32.sv \
              rtl/bfc_sram_fakeram7_256x256.sv

# ----------------------------------------------------------------
# Flow
# ----------------------------------------------------------------

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The flow's own Makefile must run serially: under make -j its floorplan stage
# asks for an .sdc that has no rule (2_1_floorplan.sdc) and stops.
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
  BFC_ROOT=$(ROOT) \
  BFC_BUILD=$(BUILD_DIR) \
  BFC_PART_VIEWS=$(PART_VIEW_DIR) \
  VERILOG_FILES="$(abspath $(2))" \
  WORK_HOME=$(BUILD_DIR)/$(1) \
  RESULTS_DIR=$(BUILD_DIR)/$(1) \
  LOG_DIR=$(BUILD_DIR)/$(1)/logs \
  REPORTS_DIR=$(BUILD_DIR)/$(1)/reports \
  OBJECTS_DIR=$(BUILD_DIR)/$(1)/objects \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)"

.PHONY: $(addsuffix -part,synth floorplan place cts grt route eco finish) abstract-part
.PHONY: $(addsuffix -top,synth floorplan place cts grt route eco finish) bumps
.PHONY: floorplan-check floorplan-check-part floorplan-check-top floorplan-check-cases constraints-check clean-part clean-top
.PHONY: ci ci-model ci-function ci-flow

# Each stage is redone when the content of its inputs changes
# (scripts/stages.py), not their dates, so a fresh checkout keeps the build.
stage = BFC_BUILD=$(BUILD_DIR) BFC_PART_VIEWS=$(PART_VIEW_DIR) BFC_KEY="$(DONT_USE)" BFC_VERILOG="$(3)" python3 scripts/stages.py $(1) $(2)

# ----------------------------------------------------------------
# Partition
# ----------------------------------------------------------------

PART_STAGES := synth floorplan place cts grt route finish

$(addsuffix -part,$(PART_STAGES)):
	$(call stage,prepare bfc_part,$(@:-part=),$(PART_RTL))
	$(call orfs,bfc_part,$(PART_RTL)) $(@:-part=)
	$(call stage,done bfc_part,$(@:-part=),$(PART_RTL))

floorplan-part: synth-part
place-part: floorplan-part
cts-part: place-part
grt-part: cts-part
route-part: grt-part
# Late router passes over the tile ring's hot spot take ten minutes each, so
# the passes are bounded and the ECO stage reroutes what is left.
route-part: export DETAILED_ROUTE_END_ITERATION := 28
eco-part: route-part
finish-part: eco-part

# Timing repair on the routed database (scripts/eco.tcl), in four rounds.
# The first takes the router's own result into 5_4_eco.odb, with the nets
# of the router's last violations routed again in at most 16 passes; the second
# repairs slew on the extracted wires, swaps hold buffers off failing setup
# paths, repairs timing again and reroutes the nets of the first round's
# router violations, into 5_4_eco2.odb; the third only swaps hold buffers
# on the extracted wires, into 5_4_eco3.odb; the fourth repairs setup by
# cells of the same footprint, into 5_4_eco4.odb, which the finish stage
# reads as 5_route.odb. The swap's window is 30 ps: at 100 ps the second round
# had swapped 197 buffers and kept 47 in 20 minutes, still on its first
# pass. The stage script removes both databases when their inputs
# changed, so a database that is still there is current.
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
corner_libs = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(PLATFORM_LIB)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)))
PART_MACRO_LIBS := $(addprefix $(PLATFORM_LIB)/,fakeregfile_128x64.lib fakeregfile_64x64.lib fakeram_256x128.lib)
PART_DIR := $(BUILD_DIR)/bfc_part
# $(call eco_round,LEVEL,LOG,SLOW MACRO VIEWS,FAST MACRO VIEWS)
eco_round = ECO_SDC=constraints/$(1).func.sdc ECO_HOLD_MARGIN=15 ECO_THREADS=$(NUM_CORES) \
	    ECO_LIBS_SLOW="$(call corner_libs,SS) $(3)" \
	    ECO_LIBS_FAST="$(call corner_libs,FF) $(4)" \
	    DONT_USE_CELLS="$(DONT_USE)" FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -threads $(NUM_CORES) scripts/eco.tcl > $(BUILD_DIR)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -40 $(BUILD_DIR)/$(1)/logs/$(2).log; exit 1; }; \
	  grep "^ECO:" $(BUILD_DIR)/$(1)/logs/$(2).log | grep -v "^ECO: kept\|^ECO: .* -> "

# $(call part_eco,ROUND,FROM,SETTINGS): one round into 5_4_ROUND.odb,
# skipped where that database is still there.
part_eco = if [ -f $(PART_DIR)/5_4_$(1).odb ]; then \
	  echo "eco-part: 5_4_$(1).odb is up to date"; \
	else \
	  ECO_IN=$(PART_DIR)/$(2).odb ECO_OUT=$(PART_DIR)/5_4_$(1).odb $(3) \
	    $(call eco_round,bfc_part,5_4_$(1),$(PART_MACRO_LIBS),$(PART_MACRO_LIBS)); \
	fi

eco-part:
	$(call stage,prepare bfc_part,eco,$(PART_RTL))
	$(call part_eco,eco,5_3_fillcell,ECO_DRC_IN=$(PART_DIR)/reports/5_route_drc.rpt ECO_ROUTE_ITERATIONS=16)
	$(call part_eco,eco2,5_4_eco,ECO_TRIM_HOLD=1 ECO_TRIM_WINDOW=30 ECO_SETUP_MARGIN=20 ECO_DRC_IN=$(PART_DIR)/5_4_eco_drc.rpt)
	$(call part_eco,eco3,5_4_eco2,ECO_SKIP_REPAIR=1 ECO_TRIM_HOLD=1 ECO_TRIM_WINDOW=30 ECO_DRC_IN=$(PART_DIR)/5_4_eco2_drc.rpt)
	$(call part_eco,eco4,5_4_eco3,ECO_FOOTPRINT_ONLY=1 ECO_SETUP_MARGIN=5)
	cp $(PART_DIR)/5_4_eco4.odb $(PART_DIR)/5_route.odb
	$(call stage,done bfc_part,eco,$(PART_RTL))

# Abstract and timing views for the top, one corner a session. By default
# they come from the finished partition into build/bfc_part. PART_VIEWS=cts
# writes them from the partition's clock tree into a folder of their own, so
# that the top can start before the partition is routed, and CI writes them
# from the floorplan (PART_VIEWS=floorplan), so that the top's synthesis runs
# beside the partition's placement.
PART_VIEWS ?= final
PART_VIEW_STAGE := $(if $(filter floorplan,$(PART_VIEWS)),2_floorplan,$(if $(filter cts,$(PART_VIEWS)),4_cts,6_final))
PART_VIEW_DIR := $(BUILD_DIR)/bfc_part$(if $(filter final,$(PART_VIEWS)),,/views_$(PART_VIEWS))

abstract-part: $(if $(filter floorplan,$(PART_VIEWS)),floorplan-part,$(if $(filter cts,$(PART_VIEWS)),cts-part,finish-part))
	mkdir -p $(PART_VIEW_DIR)
	for corner in slow typical fast; do \
	  CHECK_DB=$(BUILD_DIR)/bfc_part/$(PART_VIEW_STAGE).odb ABSTRACT_CORNER=$$corner \
	  ABSTRACT_DIR=$(PART_VIEW_DIR) FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -threads $(NUM_CORES) scripts/write_abstract.tcl || exit 1; \
	done

clean-part:
	rm -rf $(BUILD_DIR)/bfc_part

# ----------------------------------------------------------------
# Top
# ----------------------------------------------------------------

TOP_STAGES := synth floorplan place cts grt route finish

$(addsuffix -top,$(TOP_STAGES)):
	$(call stage,prepare bfc_top,$(@:-top=),$(TOP_SHARED) $(TOP_RTL))
	$(call orfs,bfc_top,$(TOP_SHARED) $(TOP_RTL)) $(@:-top=)
	$(call stage,done bfc_top,$(@:-top=),$(TOP_SHARED) $(TOP_RTL))

# TOP_DEPS=none takes the partition's views as they stand.
synth-top: $(if $(filter none,$(TOP_DEPS)),,abstract-part)
floorplan-top: synth-top
place-top: floorplan-top
cts-top: place-top
grt-top: cts-top
route-top: grt-top
eco-top: route-top
finish-top: eco-top

# Timing and electrical repair on the routed top (scripts/eco.tcl), one
# round with the second partition round's steps, from the router's result
# into 5_4_eco.odb, which the finish stage reads as 5_route.odb.
TOP_DIR := $(BUILD_DIR)/bfc_top
TOP_SRAM_LIBS := $(addprefix $(PLATFORM_LIB)/,fakeregfile_128x64.lib fakeram7_256x32.lib fakeram7_256x256.lib)
eco-top:
	$(call stage,prepare bfc_top,eco,$(TOP_SHARED) $(TOP_RTL))
	if [ -f $(TOP_DIR)/5_4_eco.odb ]; then \
	  echo "eco-top: 5_4_eco.odb is up to date"; \
	else \
	  ECO_IN=$(TOP_DIR)/5_3_fillcell.odb ECO_OUT=$(TOP_DIR)/5_4_eco.odb \
	    ECO_REPAIR_DESIGN=1 ECO_TRIM_HOLD=1 ECO_TRIM_WINDOW=30 ECO_SETUP_MARGIN=20 \
	    $(call eco_round,bfc_top,5_4_eco,$(TOP_SRAM_LIBS) $(PART_VIEW_DIR)/bfc_part_slow.lib,$(TOP_SRAM_LIBS) $(PART_VIEW_DIR)/bfc_part_fast.lib); \
	fi
	cp $(TOP_DIR)/5_4_eco.odb $(TOP_DIR)/5_route.odb
	$(call stage,done bfc_top,eco,$(TOP_SHARED) $(TOP_RTL))

# Sign-off's IR feed points under the bump array, from the top's grid
bumps: floorplan-top
	CHECK_DB=$(BUILD_DIR)/bfc_top/2_floorplan.odb BUMP_FILE=signoff/bfc_top.bumps.toml \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/bump_sources.tcl

clean-top:
	rm -rf $(BUILD_DIR)/bfc_top

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

# The placed databases by default; the top is checked once it is placed.
# Global placement drops the top's fences, so they are read from its
# floorplan.
PART_PLACED ?= $(BUILD_DIR)/bfc_part/3_place.odb
TOP_PLACED  ?= $(BUILD_DIR)/bfc_top/3_place.odb
TOP_FENCES  ?= $(BUILD_DIR)/bfc_top/2_floorplan.odb

floorplan-check: floorplan-check-part floorplan-check-top

floorplan-check-part:
	CHECK_DB=$(PART_PLACED) CHECK_LEVEL=bfc_part \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

floorplan-check-top:
	CHECK_DB=$(TOP_PLACED) CHECK_FENCES=$(TOP_FENCES) CHECK_LEVEL=bfc_top \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# The check on the narrower revision's old fences in tests/cases/fences
floorplan-check-cases:
	FLOW_HOME=$(FLOW_HOME) tests/cases/fences/run.sh $(BUILD_DIR)/floorplan-check-cases

# $(call constraints_check,LEVEL,DATABASE): both modes, and the functional
# SDC as the flow reads it
constraints_check = status=0; \
	for mode in func shift flow; do \
	  CHECK_DB=$(2) CHECK_LEVEL=$(1) CHECK_MODE=$$mode FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -threads $(NUM_CORES) scripts/check_constraints.tcl || status=1; \
	done; \
	exit $$status

# CI places only the partition, so the top has a target of its own.
.PHONY: constraints-check-top
constraints-check:
	$(call constraints_check,bfc_part,$(PART_PLACED))

constraints-check-top:
	$(call constraints_check,bfc_top,$(TOP_PLACED))

# The check on its bad inputs in tests/cases/constraints
.PHONY: constraints-cases
constraints-cases:
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	  tests/cases/constraints/run.sh $(BUILD_DIR)/constraints-cases $(PART_PLACED) $(TOP_PLACED)

# ----------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------

# Every level from its sources to GDS, then the sign-off command and the
# project's own checks. Each step runs even when an earlier one fails, and
# the target fails at the end if any did.
SIGNOFF_DIR := $(BUILD_DIR)/signoff-run

.PHONY: signoff signoff-part signoff-top

signoff: finish-part abstract-part finish-top
	mkdir -p $(SIGNOFF_DIR)
	status=0; \
	signoff run signoff/bfc_part.toml --out $(SIGNOFF_DIR)/bfc_part > $(SIGNOFF_DIR)/bfc_part.log 2>&1 || status=1; \
	tail -3 $(SIGNOFF_DIR)/bfc_part.log; \
	signoff run signoff/bfc_top.toml --out $(SIGNOFF_DIR)/bfc_top > $(SIGNOFF_DIR)/bfc_top.log 2>&1 || status=1; \
	tail -3 $(SIGNOFF_DIR)/bfc_top.log; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(SIGNOFF_DIR)/$$check.log 2>&1 || status=1; \
	  echo "$$check: $$(tail -1 $(SIGNOFF_DIR)/$$check.log)"; \
	done; \
	exit $$status

# ----------------------------------------------------------------
# Own measurements
# ----------------------------------------------------------------

# Figures that the sign-off command does not measure, on the routed
# databases by default. Flat timing reads each level's netlist and
# parasitics, written into FLAT_DIR from its database.
MEASURE_PART ?= $(BUILD_DIR)/bfc_part/6_final.odb
MEASURE_TOP  ?= $(BUILD_DIR)/bfc_top/6_final.odb
FLAT_DIR     ?= $(BUILD_DIR)/flat
FLAT_CORNERS ?= slow fast
FLAT_SDC     ?= constraints/bfc_top.func.sdc
EXTRACT_MODE ?= rcx

FLAT_TOP_NETLIST  ?= $(FLAT_DIR)/bfc_top.v
FLAT_PART_NETLIST ?= $(FLAT_DIR)/bfc_part.v
FLAT_TOP_SPEF     ?= $(FLAT_DIR)/bfc_top.spef
FLAT_PART_SPEF    ?= $(FLAT_DIR)/bfc_part.spef
FLAT_FILES := $(FLAT_TOP_NETLIST) $(FLAT_PART_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PART_SPEF)

.PHONY: measure-utilization measure-channels measure-slvt measure-clock-arrival flat-timing measure-cases

measure = MEASURE_DB=$(1) openroad -exit -no_init -threads $(NUM_CORES) scripts/measure_$(2).tcl

flat_sta = FLAT_CORNER=$(1) FLAT_SDC=$(FLAT_SDC) FLOW_HOME=$(FLOW_HOME) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PART_SPEF=$(FLAT_PART_SPEF) \
  sta -no_init -no_splash -exit -threads $(NUM_CORES) scripts/$(2).tcl

measure-utilization measure-slvt:
	status=0; \
	$(call measure,$(MEASURE_PART),$(subst measure-,,$@)) || status=1; \
	$(call measure,$(MEASURE_TOP),$(subst measure-,,$@)) || status=1; \
	exit $$status

measure-channels:
	$(call measure,$(MEASURE_TOP),channels)

$(FLAT_DIR)/bfc_part.v $(FLAT_DIR)/bfc_part.spef &: $(MEASURE_PART)
	MEASURE_DB=$< EXTRACT_DIR=$(FLAT_DIR) EXTRACT_MODE=$(EXTRACT_MODE) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/extract_level.tcl

$(FLAT_DIR)/bfc_top.v $(FLAT_DIR)/bfc_top.spef &: $(MEASURE_TOP)
	MEASURE_DB=$< EXTRACT_DIR=$(FLAT_DIR) EXTRACT_MODE=$(EXTRACT_MODE) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/extract_level.tcl

# One session a corner, each with its own log
measure-clock-arrival flat-timing: $(FLAT_FILES)
	mkdir -p $(FLAT_DIR)
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	  FLAT_REPORT=$(FLAT_DIR)/paths_$$corner.rpt \
	    $(call flat_sta,$$corner,$(subst -,_,$@)) > $(FLAT_DIR)/$@_$$corner.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|NOTE|Error)|passed, [0-9]+ failed" $(FLAT_DIR)/$@_$$corner.log \
	    || echo "FAIL $@ $$corner: no result, see $(FLAT_DIR)/$@_$$corner.log"; \
	done; \
	exit $$status

# Each script on its bad input in tests/cases/measure
measure-cases:
	tests/cases/measure/run.sh $(BUILD_DIR)/measure-cases

# ----------------------------------------------------------------
# Scan shift and four-state reset
# ----------------------------------------------------------------

# A shift through every chain of SCAN_LEVEL, from its database or from a
# netlist written from one (SCAN_NETLIST). At the top each partition is a
# stand-in whose chains are traced in SCAN_PART_DB.
SCAN_LEVEL    ?= bfc_part
SCAN_DB       ?= $(BUILD_DIR)/$(SCAN_LEVEL)/6_final.odb
SCAN_NETLIST  ?=
SCAN_PART_DB  ?= $(PART_FINAL)
SCAN_PART_LEF ?= $(BUILD_DIR)/bfc_part/bfc_part.lef
SCAN_DIR      ?= $(BUILD_DIR)/scan-shift/$(SCAN_LEVEL)

# The RTL by default, or the top's and the partition's netlists
FOUR_STATE_DIR          ?= $(BUILD_DIR)/four-state
FOUR_STATE_PATCH        ?=
FOUR_STATE_NETLIST      ?=
FOUR_STATE_PART_NETLIST ?=

.PHONY: scan-shift four-state

scan-shift:
	SCAN_LEVEL=$(SCAN_LEVEL) SCAN_DB=$(if $(SCAN_NETLIST),,$(SCAN_DB)) SCAN_NETLIST=$(SCAN_NETLIST) \
	  SCAN_PART_DB=$(SCAN_PART_DB) SCAN_PART_LEF=$(SCAN_PART_LEF) SCAN_DIR=$(SCAN_DIR) \
	  FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(NUM_CORES) scripts/scan_shift.tcl

# Both levels, for make signoff
scan-shift-part:
	$(MAKE) --no-print-directory scan-shift SCAN_LEVEL=bfc_part SCAN_DIR=$(BUILD_DIR)/scan-shift/bfc_part

scan-shift-top:
	$(MAKE) --no-print-directory scan-shift SCAN_LEVEL=bfc_top SCAN_PART_DB=$(BUILD_DIR)/bfc_part/6_final.odb SCAN_DIR=$(BUILD_DIR)/scan-shift/bfc_top

four-state:
	FOUR_STATE_DIR=$(FOUR_STATE_DIR) FOUR_STATE_PATCH=$(FOUR_STATE_PATCH) FOUR_STATE_NETLIST=$(FOUR_STATE_NETLIST) \
	  FOUR_STATE_PART_NETLIST=$(FOUR_STATE_PART_NETLIST) FLOW_HOME=$(FLOW_HOME) tclsh scripts/four_state.tcl

# ----------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------

# The three parts run side by side (make -j3 ci); each keeps its own log.
CI_DIR := $(BUILD_DIR)/ci

ci:
	$(MAKE) --no-print-directory -j3 ci-model ci-function ci-flow

ci-model:
	mkdir -p $(CI_DIR)
	python3 tests/model/run.py > $(CI_DIR)/model.log 2>&1 || { tail -20 $(CI_DIR)/model.log; exit 1; }
	tail -1 $(CI_DIR)/model.log

ci-function:
	mkdir -p $(CI_DIR)
	signoff run signoff/bfc_top.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/so_top \
	  > $(CI_DIR)/so_top.log 2>&1 || { cat $(CI_DIR)/so_top.log; exit 1; }
	cat $(CI_DIR)/so_top.log
	signoff run signoff/bfc_part.toml --only lock,design,bench,coverage --out $(CI_DIR)/so_part \
	  > $(CI_DIR)/so_part.log 2>&1 || { cat $(CI_DIR)/so_part.log; exit 1; }
	cat $(CI_DIR)/so_part.log

ci-flow:
	mkdir -p $(CI_DIR)
	BUILD=$(BUILD) NUM_CORES=8 scripts/ci_flow.sh > $(CI_DIR)/flow.log 2>&1 || { tail -60 $(CI_DIR)/flow.log; exit 1; }
	grep -E "SIGNOFF|PASS|FAIL" $(CI_DIR)/flow.log | tail -40

# ================================================================
# Narrower revision
# ================================================================

# The base top's frozen netlist in the outline without the north strip.
# The floorplan comes from the base's final database, the stages after it
# run the flow's own steps on flow/bfc_top_narrow/config.mk, and each stage
# is redone when its database or scripts are newer than its result.
NARROW_BASE ?= $(BUILD_DIR)/bfc_top
NARROW_DIR  := $(BUILD_DIR)/bfc_top_narrow

narrow_steps = $(call orfs,bfc_top_narrow,$(TOP_SHARED) $(TOP_RTL)) $(1)

.PHONY: floorplan-narrow place-narrow cts-narrow grt-narrow route-narrow finish-narrow bumps-narrow clean-narrow
.PHONY: floorplan-check-narrow

floorplan-narrow: $(NARROW_DIR)/2_floorplan.odb
place-narrow: $(NARROW_DIR)/3_place.odb
cts-narrow: $(NARROW_DIR)/4_cts.odb
grt-narrow: $(NARROW_DIR)/5_1_grt.odb
route-narrow: $(NARROW_DIR)/5_route.odb
finish-narrow: $(NARROW_DIR)/6_final.odb

$(NARROW_DIR)/2_floorplan.odb: $(NARROW_BASE)/6_final.odb flow/bfc_top_narrow/floorplan.tcl flow/bfc_top/pdn.tcl \
                               flow/common/top_fences.tcl flow/common/fences.tcl flow/common/macros.tcl
	mkdir -p $(NARROW_DIR)/logs
	cp constraints/bfc_top.func.sdc $(NARROW_DIR)/2_floorplan.sdc
	NARROW_BASE_DB=$< NARROW_OUT=$@ BFC_ROOT=$(ROOT) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/bfc_top_narrow/floorplan.tcl \
	  > $(NARROW_DIR)/logs/2_floorplan.log 2>&1 || { tail -20 $(NARROW_DIR)/logs/2_floorplan.log; exit 1; }
	grep -E "^(Narrow|Floorplan):" $(NARROW_DIR)/logs/2_floorplan.log

$(NARROW_DIR)/flow/clock.tcl: flow/bfc_top/clock.tcl eco/bfc_top_narrow.clock.patch
	mkdir -p $(NARROW_DIR)/flow
	patch -s -o $@ flow/bfc_top/clock.tcl eco/bfc_top_narrow.clock.patch

$(NARROW_DIR)/3_place.odb: $(NARROW_DIR)/2_floorplan.odb flow/bfc_top_narrow/config.mk flow/bfc_top/config.mk \
                           flow/bfc_top_narrow/place.tcl flow/common/legalize.tcl flow/common/place_repair.tcl
	$(call narrow_steps,do-place)

$(NARROW_DIR)/4_cts.odb: $(NARROW_DIR)/3_place.odb $(NARROW_DIR)/flow/clock.tcl flow/bfc_top/trunk.tcl \
                         flow/common/clock.tcl $(PART_VIEW_DIR)/bfc_part_slow.latency
	$(call narrow_steps,do-cts)

$(NARROW_DIR)/5_1_grt.odb: $(NARROW_DIR)/4_cts.odb flow/common/route.tcl
	$(call narrow_steps,do-grt)

$(NARROW_DIR)/5_route.odb: $(NARROW_DIR)/5_1_grt.odb
	$(call narrow_steps,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

$(NARROW_DIR)/6_final.odb: $(NARROW_DIR)/5_route.odb flow/bfc_top/final.tcl
	$(call narrow_steps,do-finish do-gds)

# Sign-off's IR feed points under the narrower outline's bump array
bumps-narrow: $(NARROW_DIR)/2_floorplan.odb
	CHECK_DB=$< BUMP_FILE=signoff/bfc_top_narrow.bumps.toml \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/bump_sources.tcl

# The floorplan check on the placed narrower revision, with the fences
# from its floorplan
NARROW_PLACED ?= $(NARROW_DIR)/3_place.odb
NARROW_FENCES ?= $(NARROW_DIR)/2_floorplan.odb

floorplan-check-narrow:
	CHECK_DB=$(NARROW_PLACED) CHECK_FENCES=$(NARROW_FENCES) CHECK_LEVEL=bfc_top_narrow \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

clean-narrow:
	rm -rf $(NARROW_DIR)

# ----------------------------------------------------------------
# Pin comparison
# ----------------------------------------------------------------

# Every kept pin of the narrower revision against the base, from both
# final databases and from both top LEFs (make handoff writes the LEFs).
PINS_DIR        ?= $(BUILD_DIR)/compare-pins
PINS_BASE_DB    ?= $(NARROW_BASE)/6_final.odb
PINS_NARROW_DB  ?= $(NARROW_DIR)/6_final.odb
PINS_BASE_LEF   ?= $(HANDOFF_DIR)/bfc_top/bfc_top.lef
PINS_NARROW_LEF ?= $(HANDOFF_DIR)/bfc_top_narrow/bfc_top_narrow.lef

.PHONY: compare-pins compare-pins-cases

compare-pins:
	mkdir -p $(PINS_DIR)
	CHECK_DB=$(PINS_BASE_DB) PIN_FILE=$(PINS_DIR)/bfc_top.pins \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/pin_order.tcl > $(PINS_DIR)/bfc_top.log 2>&1
	CHECK_DB=$(PINS_NARROW_DB) PIN_FILE=$(PINS_DIR)/bfc_top_narrow.pins \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/pin_order.tcl > $(PINS_DIR)/bfc_top_narrow.log 2>&1
	status=0; \
	python3 scripts/compare_pins.py $(PINS_DIR)/bfc_top.pins $(PINS_DIR)/bfc_top_narrow.pins || status=1; \
	python3 scripts/compare_pins.py $(PINS_BASE_LEF) $(PINS_NARROW_LEF) || status=1; \
	exit $$status

# The comparison on its cases in tests/cases/pins
compare-pins-cases:
	tests/cases/pins/run.sh $(BUILD_DIR)/compare-pins-cases

# ----------------------------------------------------------------
# Sign-off of the narrower revision
# ----------------------------------------------------------------

.PHONY: signoff-narrow

signoff-narrow: finish-narrow
	mkdir -p $(SIGNOFF_DIR)
	status=0; \
	signoff run signoff/bfc_top_narrow.toml --out $(SIGNOFF_DIR)/bfc_top_narrow > $(SIGNOFF_DIR)/bfc_top_narrow.log 2>&1 || status=1; \
	tail -3 $(SIGNOFF_DIR)/bfc_top_narrow.log; \
	$(MAKE) --no-print-directory compare-pins > $(SIGNOFF_DIR)/compare-pins.log 2>&1 || status=1; \
	echo "compare-pins: $$(tail -1 $(SIGNOFF_DIR)/compare-pins.log)"; \
	$(MAKE) --no-print-directory floorplan-check-narrow > $(SIGNOFF_DIR)/floorplan-check-narrow.log 2>&1 || status=1; \
	echo "floorplan-check-narrow: $$(tail -1 $(SIGNOFF_DIR)/floorplan-check-narrow.log)"; \
	exit $$status

# ================================================================
# Hand-off
# ================================================================

# Each revision's views under build/handoff/<revision>/, the partition's
# under build/handoff/bfc_part/. Liberty and SPEF come one corner a
# session. The slow and fast Liberty views rest on the SRAMs' typical
# models and carry a line that says so.
HANDOFF_DIR       ?= $(BUILD_DIR)/handoff
HANDOFF_REVISIONS ?= bfc_top bfc_top_narrow
HANDOFF_CORNERS   := slow typical fast
ESTIMATE_LINE      = /* Estimate: the SRAM arcs in this $(1) view come from their typical models, derated by 10%. */

# $(call handoff_sdc,LEVEL,DATABASE,FOLDER,NAME): the constraints of both
# modes, read on the final database and written back resolved
handoff_sdc = for mode in func shift; do \
	  CHECK_DB=$(2) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$mode HANDOFF_SDC=$(3)/$(4).$$mode.sdc \
	  HANDOFF_PART_VIEWS=$(PART_VIEW_DIR) FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -threads $(NUM_CORES) scripts/write_handoff_sdc.tcl \
	    > $(3)/logs/sdc_$$mode.log 2>&1 || { tail -20 $(3)/logs/sdc_$$mode.log; exit 1; }; \
	  grep "^Handoff:" $(3)/logs/sdc_$$mode.log; \
	done

.PHONY: handoff handoff-part handoff-check $(addprefix handoff-,$(HANDOFF_REVISIONS))

handoff: handoff-part $(addprefix handoff-,$(HANDOFF_REVISIONS))
	$(MAKE) --no-print-directory handoff-check

$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-%:
	mkdir -p $(HANDOFF_DIR)/$*/logs
	cp $(BUILD_DIR)/$*/6_final.odb $(HANDOFF_DIR)/$*/$*.odb
	cp $(BUILD_DIR)/$*/6_final.gds $(HANDOFF_DIR)/$*/$*.gds
	cp $(BUILD_DIR)/$*/6_final.v $(HANDOFF_DIR)/$*/$*.v
	$(call handoff_sdc,bfc_top,$(BUILD_DIR)/$*/6_final.odb,$(HANDOFF_DIR)/$*,$*)
	CHECK_DB=$(BUILD_DIR)/$*/6_final.odb PIN_FILE=$(HANDOFF_DIR)/$*/$*.pins PIN_TITLE="$* pin order" \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/pin_order.tcl > $(HANDOFF_DIR)/$*/logs/pins.log 2>&1
	for corner in $(HANDOFF_CORNERS); do \
	  CHECK_DB=$(BUILD_DIR)/$*/6_final.odb HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR)/$* HANDOFF_NAME=$* \
	  HANDOFF_PART_VIEWS=$(PART_VIEW_DIR) FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -threads $(NUM_CORES) scripts/write_handoff.tcl \
	    > $(HANDOFF_DIR)/$*/logs/$$corner.log 2>&1 || { tail -20 $(HANDOFF_DIR)/$*/logs/$$corner.log; exit 1; }; \
	  grep "^Handoff:" $(HANDOFF_DIR)/$*/logs/$$corner.log; \
	done

handoff-part:
	mkdir -p $(HANDOFF_DIR)/bfc_part/logs
	cp $(PART_VIEW_DIR)/bfc_part.lef $(HANDOFF_DIR)/bfc_part/bfc_part.lef
	cp $(PART_VIEW_DIR)/bfc_part_typical.lib $(HANDOFF_DIR)/bfc_part/bfc_part_typical.lib
	for corner in slow fast; do \
	  { echo "$(call ESTIMATE_LINE,$$corner)"; cat $(PART_VIEW_DIR)/bfc_part_$$corner.lib; } \
	    > $(HANDOFF_DIR)/bfc_part/bfc_part_$$corner.lib || exit 1; \
	done
	cp $(BUILD_DIR)/bfc_part/6_final.gds $(HANDOFF_DIR)/bfc_part/bfc_part.gds
	cp $(BUILD_DIR)/bfc_part/6_final.v $(HANDOFF_DIR)/bfc_part/bfc_part.v
	cp $(BUILD_DIR)/bfc_part/6_final.spef $(HANDOFF_DIR)/bfc_part/bfc_part.spef
	$(call handoff_sdc,bfc_part,$(BUILD_DIR)/bfc_part/6_final.odb,$(HANDOFF_DIR)/bfc_part,bfc_part)

# Each hand-off SDC read alone, as a timer without this machine's settings
# reads it. The top's check finds the partition's views in the hand-off.
handoff-check:
	status=0; \
	for mode in func shift; do \
	  CHECK_HANDOFF=1 CHECK_SDC=$(HANDOFF_DIR)/bfc_part/bfc_part.$$mode.sdc \
	  CHECK_LOG=$(HANDOFF_DIR)/bfc_part/logs/check_$$mode.log CHECK_DB=$(BUILD_DIR)/bfc_part/6_final.odb \
	  CHECK_LEVEL=bfc_part CHECK_MODE=$$mode FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -threads $(NUM_CORES) scripts/check_constraints.tcl || status=1; \
	  for revision in $(HANDOFF_REVISIONS); do \
	    CHECK_HANDOFF=1 CHECK_SDC=$(HANDOFF_DIR)/$$revision/$$revision.$$mode.sdc \
	    CHECK_LOG=$(HANDOFF_DIR)/$$revision/logs/check_$$mode.log CHECK_DB=$(HANDOFF_DIR)/$$revision/$$revision.odb \
	    CHECK_LEVEL=bfc_top CHECK_MODE=$$mode FLOW_HOME=$(FLOW_HOME) \
	      openroad -exit -no_init -threads $(NUM_CORES) scripts/check_constraints.tcl || status=1; \
	  done; \
	done; \
	exit $$status
