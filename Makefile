# ================================================================
# Makefile - Boarfish-COMP implementation flow
# ================================================================

FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build
NUM_CORES ?= 4

ROOT      := $(CURDIR)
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
  VERILOG_FILES="$(abspath $(2))" \
  WORK_HOME=$(BUILD_DIR)/$(1) \
  RESULTS_DIR=$(BUILD_DIR)/$(1) \
  LOG_DIR=$(BUILD_DIR)/$(1)/logs \
  REPORTS_DIR=$(BUILD_DIR)/$(1)/reports \
  OBJECTS_DIR=$(BUILD_DIR)/$(1)/objects \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)"

.PHONY: $(addsuffix -part,synth floorplan place cts grt route finish) abstract-part
.PHONY: $(addsuffix -top,synth floorplan place cts grt route finish)
.PHONY: floorplan-check floorplan-check-part floorplan-check-top constraints-check clean-part clean-top
.PHONY: ci ci-model ci-function ci-flow

# Each stage is redone when the content of its inputs changes
# (scripts/stages.py), not their dates, so a fresh checkout keeps the build.
stage = BFC_BUILD=$(BUILD_DIR) BFC_KEY="$(DONT_USE)" BFC_VERILOG="$(3)" python3 scripts/stages.py $(1) $(2)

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
finish-part: route-part

# Abstract and timing views for the top, one corner a session, from the
# finished partition. CI writes them from the floorplan (PART_VIEWS=floorplan),
# so that the top's synthesis can run beside the partition's placement.
PART_VIEWS ?= final
PART_VIEW_DB := $(BUILD_DIR)/bfc_part/$(if $(filter floorplan,$(PART_VIEWS)),2_floorplan,6_final).odb

abstract-part: $(if $(filter floorplan,$(PART_VIEWS)),floorplan-part,finish-part)
	for corner in slow typical fast; do \
	  CHECK_DB=$(PART_VIEW_DB) ABSTRACT_CORNER=$$corner \
	  ABSTRACT_DIR=$(BUILD_DIR)/bfc_part FLOW_HOME=$(FLOW_HOME) \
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
finish-top: route-top

clean-top:
	rm -rf $(BUILD_DIR)/bfc_top

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

# The placed databases by default; the top is checked once it is placed.
PART_PLACED ?= $(BUILD_DIR)/bfc_part/3_place.odb
TOP_PLACED  ?= $(BUILD_DIR)/bfc_top/3_place.odb

floorplan-check: floorplan-check-part floorplan-check-top

floorplan-check-part:
	CHECK_DB=$(PART_PLACED) CHECK_LEVEL=bfc_part \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

floorplan-check-top:
	CHECK_DB=$(TOP_PLACED) CHECK_LEVEL=bfc_top \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

constraints-check:
	for mode in func shift; do \
	  CHECK_DB=$(PART_PLACED) CHECK_LEVEL=bfc_part CHECK_MODE=$$mode FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -threads $(NUM_CORES) scripts/check_constraints.tcl || exit 1; \
	done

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
	signoff run signoff/bfc_top.toml --only lock,design,bench,mutants --out $(CI_DIR)/so_top \
	  > $(CI_DIR)/so_top.log 2>&1 || { cat $(CI_DIR)/so_top.log; exit 1; }
	cat $(CI_DIR)/so_top.log
	signoff run signoff/bfc_part.toml --only lock,design,bench --out $(CI_DIR)/so_part \
	  > $(CI_DIR)/so_part.log 2>&1 || { cat $(CI_DIR)/so_part.log; exit 1; }
	cat $(CI_DIR)/so_part.log

ci-flow:
	mkdir -p $(CI_DIR)
	BUILD=$(BUILD) NUM_CORES=8 scripts/ci_flow.sh > $(CI_DIR)/flow.log 2>&1 || { tail -60 $(CI_DIR)/flow.log; exit 1; }
	grep -E "SIGNOFF|PASS|FAIL" $(CI_DIR)/flow.log | tail -40
