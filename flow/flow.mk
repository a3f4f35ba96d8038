# Implementation flow

# Tools and threads
# OpenROAD runs the slice on 6 threads (THREADS) and the top on 11 (TOP_THREADS). The top's detailed routing is
# bound by compute, and 11 leaves 4 of the machine's 15 cores for CI beside it. Each level's results repeat exactly
# at its own count only, so both stay pinned.
# This Yosys has no thread option and runs on one.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export THREADS := 6
TOP_THREADS := 11
export GRADE_DIR := build/grade
PYTHON ?= python3
OPENROAD := openroad -no_splash -exit -threads $(THREADS)
TOP_OPENROAD := THREADS=$(TOP_THREADS) openroad -no_splash -exit -threads $(TOP_THREADS)
YOSYS := yosys -q

SLICE := build/wcu_slice
TOP := build/bowfin_wcu
SLICE_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL := $(SLICE_RTL) $(sort $(wildcard rtl/top/*.sv))
OPENROAD_COMMON := flow/openroad/load.tcl flow/openroad/rc.tcl flow/settings/wcu_slice.tcl \
  flow/constraints/wcu_slice.sdc /opt/signoff/sdc.tcl

.PHONY: grade synth-slice floorplan-slice scan-slice global-place-slice place-slice abstract-slice \
  synth-top floorplan-top timing-top flow-slice flow-top

# Run a stage when the hash of its inputs differs from its key
# $(1) stage, $(2) key file, $(3) inputs, $(4) outputs, $(5) command
define stage
@mkdir -p $(dir $(2))
@set -o pipefail; key=$$(for f in $(3); do printf '%s\n' "$$f"; cat "$$f" || exit 1; done | sha256sum | cut -c1-32) || \
  { echo "$(1): an input is missing"; exit 1; }; \
if [ -f $(2) ] && [ "$$(cat $(2))" = "$$key" ] && ls $(4) >/dev/null 2>&1; then \
  echo "$(1): up to date"; \
else \
  echo "$(1): running"; rm -f $(2); \
  $(5) || { echo "$(1): failed"; exit 1; }; \
  echo "$$key" > $(2); \
fi
endef

# Grade set-up
GRADE_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*LVT_[SFT][SFT]_nldm_2*.lib*) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram*.lib)
grade:
	$(call stage,grade,$(GRADE_DIR)/grade.key,flow/grade/make_grade.py $(GRADE_LIBS),$(GRADE_DIR)/ss.tcl $(GRADE_DIR)/ff.tcl,\
	  $(PYTHON) flow/grade/make_grade.py --platform $(FLOW_HOME)/platforms/asap7 --out $(GRADE_DIR))

# Slice synthesis
synth-slice: grade
	$(call stage,synth-slice,$(SLICE)/synth.key,flow/synth/synth.tcl $(GRADE_DIR)/ss.tcl $(SLICE_RTL),$(SLICE)/synth.v,\
	  DESIGN=wcu_slice OUT_DIR=$(SLICE) CLOCK_PS=943 RTL_FILES="$(SLICE_RTL)" \
	  $(YOSYS) -l $(SLICE)/synth.log -c flow/synth/synth.tcl && $(PYTHON) flow/synth/count_cells.py $(SLICE) 26000)

# Slice floorplan, scan, placement
floorplan-slice: synth-slice
	$(call stage,floorplan-slice,$(SLICE)/2_floorplan.key,$(OPENROAD_COMMON) flow/openroad/slice_floorplan.tcl \
	  flow/openroad/slice_pdn.tcl $(GRADE_DIR)/ss.tcl $(SLICE)/synth.v,$(SLICE)/2_floorplan.odb,\
	  $(OPENROAD) -log $(SLICE)/2_floorplan.log flow/openroad/slice_floorplan.tcl >/dev/null)

scan-slice: floorplan-slice
	$(call stage,scan-slice,$(SLICE)/2_scan.key,$(OPENROAD_COMMON) flow/openroad/slice_scan.tcl $(SLICE)/2_floorplan.odb,\
	  $(SLICE)/2_scan.odb,$(OPENROAD) -log $(SLICE)/2_scan.log flow/openroad/slice_scan.tcl >/dev/null)

global-place-slice: scan-slice
	$(call stage,global-place-slice,$(SLICE)/3_1_global_place.key,$(OPENROAD_COMMON) flow/openroad/slice_global_place.tcl \
	  $(SLICE)/2_scan.odb,$(SLICE)/3_1_global_place.odb,\
	  $(OPENROAD) -log $(SLICE)/3_1_global_place.log flow/openroad/slice_global_place.tcl >/dev/null)

place-slice: global-place-slice
	$(call stage,place-slice,$(SLICE)/3_place.key,$(OPENROAD_COMMON) flow/openroad/slice_place.tcl \
	  $(SLICE)/3_1_global_place.odb,$(SLICE)/3_place.odb,\
	  $(OPENROAD) -log $(SLICE)/3_place.log flow/openroad/slice_place.tcl >/dev/null && \
	  ! grep -E '^\[WARNING STA-[0-9]+\].*not found' $(SLICE)/3_place.log && grep '^place:' $(SLICE)/3_place.log)

# Slice abstract and timing model for the top
abstract-slice: place-slice
	$(call stage,abstract-slice,$(SLICE)/3_abstract.key,$(OPENROAD_COMMON) flow/openroad/slice_abstract.tcl \
	  $(SLICE)/3_place.odb,$(SLICE)/3_place.lef $(SLICE)/3_place_ss.lib,\
	  $(OPENROAD) -log $(SLICE)/3_abstract.log flow/openroad/slice_abstract.tcl >/dev/null)

flow-slice: place-slice

# Top synthesis with the slice as a black box
synth-top: grade
	$(call stage,synth-top,$(TOP)/synth.key,flow/synth/synth.tcl $(GRADE_DIR)/ss.tcl $(TOP_RTL),$(TOP)/synth.v,\
	  DESIGN=bowfin_wcu OUT_DIR=$(TOP) CLOCK_PS=943 BLACKBOXES=wcu_slice BLACKBOX_PARAMETERS=XBAR_SLOTS RTL_FILES="$(TOP_RTL)" \
	  $(YOSYS) -l $(TOP)/synth.log -c flow/synth/synth.tcl && $(PYTHON) flow/synth/count_cells.py $(TOP) 17000)

# Top floorplan and timing
floorplan-top: synth-top abstract-slice
	$(call stage,floorplan-top,$(TOP)/2_floorplan.key,$(OPENROAD_COMMON) flow/settings/bowfin_wcu.tcl \
	  flow/openroad/top_floorplan.tcl flow/constraints/bowfin_wcu.sdc $(TOP)/synth.v $(SLICE)/3_place.lef $(SLICE)/3_place_ss.lib,\
	  $(TOP)/2_floorplan.odb,$(TOP_OPENROAD) -log $(TOP)/2_floorplan.log flow/openroad/top_floorplan.tcl >/dev/null && \
	  grep '^floorplan:' $(TOP)/2_floorplan.log)

timing-top: synth-top abstract-slice
	$(call stage,timing-top,$(TOP)/timing.key,$(OPENROAD_COMMON) flow/settings/bowfin_wcu.tcl flow/openroad/top_timing.tcl \
	  flow/constraints/bowfin_wcu.sdc $(TOP)/synth.v $(SLICE)/3_place_ss.lib,$(TOP)/reports/timing_ss.rpt,\
	  $(TOP_OPENROAD) -log $(TOP)/timing.log flow/openroad/top_timing.tcl >/dev/null && \
	  ! grep -E '^\[WARNING STA-[0-9]+\].*not found' $(TOP)/timing.log && grep '^timing:' $(TOP)/timing.log)

flow-top: floorplan-top timing-top

# Later stages and checks
include flow/slice_backend.mk
include flow/top_backend.mk
include flow/checks.mk
