# Hand-off views of both levels
# The views are made from the final databases that make signoff leaves, and never rebuild them: run make signoff
# first. A level's views land in build/handoff/LEVEL, its logs in build/handoff/work/LEVEL.

HANDOFF := build/handoff
HANDOFF_THREADS := 2
HANDOFF_OPENROAD := HANDOFF_DIR=$(HANDOFF) THREADS=$(HANDOFF_THREADS) openroad -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_STA := HANDOFF_DIR=$(HANDOFF) sta -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_SLICE := $(HANDOFF)/wcu_slice
HANDOFF_TOP := $(HANDOFF)/bowfin_wcu
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_GRADE := $(GRADE_DIR)/ss.tcl $(GRADE_DIR)/tt.tcl $(GRADE_DIR)/ff.tcl
HANDOFF_CORNERS := ss tt ff
HANDOFF_SLICE_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/wcu_slice_$(corner).lib $(HANDOFF_SLICE)/wcu_slice_$(corner)_early.lib)
HANDOFF_TOP_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/bowfin_wcu_$(corner).lib $(HANDOFF_TOP)/bowfin_wcu_$(corner)_early.lib)

.PHONY: handoff-files-slice handoff-layout-slice handoff-sdc-slice handoff-views-slice handoff-files-top \
  handoff-layout-top handoff-sdc-top handoff-views-top handoff-slice handoff-top handoff-check

# Copy a level's GDS, parasitics and grade set-up, and write its clock layer report
# The kit has one set of extraction rules, so one SPEF serves every corner. The clock layer report is delivered
# whether it passes or not; only a report that could not be made stops the hand-off.
define handoff_files
mkdir -p $(1)/grade && cp build/$(2)/final.gds $(1)/$(2).gds && cp build/$(2)/final.spef $(1)/$(2).spef && \
  cp $(HANDOFF_GRADE) flow/handoff_grade.txt $(1)/grade/ && mv $(1)/grade/handoff_grade.txt $(1)/grade/README && \
  { $(PYTHON) scripts/checks/clock_layers.py build/$(2)/final.odb $(3) > $(1)/clock_layers.rpt || true; } && \
  grep -E '^clock layers: (PASS|FAIL \([0-9]+ nets\))' $(1)/clock_layers.rpt
endef

handoff-files-slice: grade
	$(call stage,handoff-files-slice,$(HANDOFF_WORK)/wcu_slice/files.key,build/wcu_slice/final.gds build/wcu_slice/final.spef \
	  build/wcu_slice/final.odb $(HANDOFF_GRADE) flow/handoff_grade.txt scripts/checks/clock_layers.py,\
	  $(HANDOFF_SLICE)/wcu_slice.gds $(HANDOFF_SLICE)/wcu_slice.spef $(HANDOFF_SLICE)/clock_layers.rpt,\
	  $(call handoff_files,$(HANDOFF_SLICE),wcu_slice,--clocks clk --layers M5 M6))

handoff-files-top: grade
	$(call stage,handoff-files-top,$(HANDOFF_WORK)/bowfin_wcu/files.key,build/bowfin_wcu/final.gds build/bowfin_wcu/final.spef \
	  build/bowfin_wcu/final.odb $(HANDOFF_GRADE) flow/handoff_grade.txt scripts/checks/clock_layers.py,\
	  $(HANDOFF_TOP)/bowfin_wcu.gds $(HANDOFF_TOP)/bowfin_wcu.spef $(HANDOFF_TOP)/clock_layers.rpt,\
	  $(call handoff_files,$(HANDOFF_TOP),bowfin_wcu,--clocks clk ring_clk --layers M6 M7))

# Abstract and netlists
handoff-layout-slice:
	$(call stage,handoff-layout-slice,$(HANDOFF_WORK)/wcu_slice/layout.key,flow/openroad/handoff_layout.tcl build/wcu_slice/final.odb,\
	  $(HANDOFF_SLICE)/wcu_slice.lef $(HANDOFF_SLICE)/wcu_slice.v $(HANDOFF_SLICE)/wcu_slice_physical.v,\
	  mkdir -p $(HANDOFF_SLICE) && HANDOFF_LEVEL=wcu_slice $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/wcu_slice/layout.log \
	    flow/openroad/handoff_layout.tcl >/dev/null && grep '^handoff:' $(HANDOFF_WORK)/wcu_slice/layout.log)

handoff-layout-top:
	$(call stage,handoff-layout-top,$(HANDOFF_WORK)/bowfin_wcu/layout.key,flow/openroad/handoff_layout.tcl build/bowfin_wcu/final.odb,\
	  $(HANDOFF_TOP)/bowfin_wcu.lef $(HANDOFF_TOP)/bowfin_wcu.v $(HANDOFF_TOP)/bowfin_wcu_physical.v,\
	  mkdir -p $(HANDOFF_TOP) && HANDOFF_LEVEL=bowfin_wcu $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/bowfin_wcu/layout.log \
	    flow/openroad/handoff_layout.tcl >/dev/null && grep '^handoff:' $(HANDOFF_WORK)/bowfin_wcu/layout.log)

# Constraints of each mode, one session a mode
HANDOFF_SDC_INPUTS := flow/openroad/handoff_load.tcl flow/openroad/handoff_sdc.tcl /opt/signoff/sdc.tcl $(GRADE_DIR)/ss.tcl
define handoff_sdc
for mode in func shift; do \
  HANDOFF_LEVEL=$(1) HANDOFF_CORNER=ss SIGNOFF_MODE=$$mode SIGNOFF_CORNER=SS $(HANDOFF_OPENROAD) \
    -log $(HANDOFF_WORK)/$(1)/sdc_$$mode.log flow/openroad/handoff_sdc.tcl >/dev/null && \
  ! grep -E '^\[(ERROR|WARNING STA-[0-9]+\].*not found)' $(HANDOFF_WORK)/$(1)/sdc_$$mode.log && \
  grep '^handoff:' $(HANDOFF_WORK)/$(1)/sdc_$$mode.log || exit 1; \
done
endef

handoff-sdc-slice: grade
	$(call stage,handoff-sdc-slice,$(HANDOFF_WORK)/wcu_slice/sdc.key,$(HANDOFF_SDC_INPUTS) flow/constraints/wcu_slice.sdc \
	  build/wcu_slice/final.odb build/wcu_slice/final.spef,$(HANDOFF_SLICE)/wcu_slice_func.sdc $(HANDOFF_SLICE)/wcu_slice_shift.sdc,\
	  mkdir -p $(HANDOFF_SLICE) $(HANDOFF_WORK)/wcu_slice && $(call handoff_sdc,wcu_slice))

handoff-sdc-top: grade handoff-views-slice
	$(call stage,handoff-sdc-top,$(HANDOFF_WORK)/bowfin_wcu/sdc.key,$(HANDOFF_SDC_INPUTS) flow/constraints/bowfin_wcu.sdc \
	  flow/constraints/bowfin_wcu_func.sdc $(HANDOFF_SLICE)/wcu_slice_ss.lib build/bowfin_wcu/final.odb build/bowfin_wcu/final.spef,\
	  $(HANDOFF_TOP)/bowfin_wcu_func.sdc $(HANDOFF_TOP)/bowfin_wcu_shift.sdc,\
	  mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)/bowfin_wcu && $(call handoff_sdc,bowfin_wcu))

# Timing views, one session a corner, each then derated in a session of its own
HANDOFF_VIEW_INPUTS := flow/openroad/handoff_load.tcl flow/openroad/handoff_views.tcl flow/openroad/handoff_derate.tcl $(HANDOFF_GRADE)
define handoff_views
for corner in $(HANDOFF_CORNERS); do \
  HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$$corner $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/$(1)/views_$$corner.log \
    flow/openroad/handoff_views.tcl >/dev/null && grep '^handoff:' $(HANDOFF_WORK)/$(1)/views_$$corner.log && \
  HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$$corner $(HANDOFF_STA) flow/openroad/handoff_derate.tcl \
    > $(HANDOFF_WORK)/$(1)/derate_$$corner.log 2>&1 && grep '^derate:' $(HANDOFF_WORK)/$(1)/derate_$$corner.log || exit 1; \
done
endef

handoff-views-slice: handoff-sdc-slice handoff-layout-slice handoff-files-slice
	$(call stage,handoff-views-slice,$(HANDOFF_WORK)/wcu_slice/views.key,$(HANDOFF_VIEW_INPUTS) build/wcu_slice/final.odb \
	  build/wcu_slice/final.spef $(HANDOFF_SLICE)/wcu_slice_func.sdc $(HANDOFF_SLICE)/wcu_slice.v,$(HANDOFF_SLICE_VIEWS),\
	  $(call handoff_views,wcu_slice))

handoff-views-top: handoff-sdc-top handoff-layout-top handoff-files-top handoff-views-slice
	$(call stage,handoff-views-top,$(HANDOFF_WORK)/bowfin_wcu/views.key,$(HANDOFF_VIEW_INPUTS) build/bowfin_wcu/final.odb \
	  build/bowfin_wcu/final.spef $(HANDOFF_TOP)/bowfin_wcu_func.sdc $(HANDOFF_TOP)/bowfin_wcu.v $(HANDOFF_SLICE_VIEWS),\
	  $(HANDOFF_TOP_VIEWS),$(call handoff_views,bowfin_wcu))

handoff-slice: handoff-views-slice
handoff-top: handoff-views-top

# Read every view back, and hold each level's views to its flat netlist at SS and FF
HANDOFF_CHECK_INPUTS := flow/handoff_check.py flow/openroad/handoff_readback.tcl flow/openroad/handoff_readback_timing.tcl \
  flow/openroad/handoff_compare.tcl
handoff-check: handoff-views-slice handoff-views-top
	$(call stage,handoff-check,$(HANDOFF_WORK)/check.key,$(HANDOFF_CHECK_INPUTS) \
	  $(foreach level,wcu_slice bowfin_wcu,$(addprefix $(HANDOFF)/$(level)/$(level),.gds .lef .v _physical.v .spef _func.sdc _shift.sdc)) \
	  $(HANDOFF_SLICE_VIEWS) $(HANDOFF_TOP_VIEWS),$(HANDOFF_WORK)/check.txt,\
	  $(PYTHON) flow/handoff_check.py --handoff $(HANDOFF) --threads $(HANDOFF_THREADS) | tee $(HANDOFF_WORK)/check.log && \
	  cp $(HANDOFF_WORK)/check.log $(HANDOFF_WORK)/check.txt)
