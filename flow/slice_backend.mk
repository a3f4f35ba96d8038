# Slice clock tree, routing and hand-off views

SLICE_CORNERS := $(GRADE_DIR)/ss.tcl $(GRADE_DIR)/ff.tcl

.PHONY: cts-slice route-slice eco-slice final-slice views-slice

# Clock tree, then setup and hold repair at both corners
cts-slice: place-slice
	$(call stage,cts-slice,$(SLICE)/4_cts.key,$(OPENROAD_COMMON) $(SLICE_CORNERS) flow/openroad/slice_cts.tcl \
	  $(SLICE)/3_place.odb,$(SLICE)/4_cts.odb,\
	  $(OPENROAD) -log $(SLICE)/4_cts.log flow/openroad/slice_cts.tcl >/dev/null && \
	  ! grep -E '^\[WARNING STA-[0-9]+\].*not found' $(SLICE)/4_cts.log && grep '^cts:' $(SLICE)/4_cts.log)

# Global and detailed routing, fill
route-slice: cts-slice
	$(call stage,route-slice,$(SLICE)/5_route.key,$(OPENROAD_COMMON) $(SLICE_CORNERS) flow/openroad/slice_route.tcl \
	  $(SLICE)/4_cts.odb,$(SLICE)/5_route.odb,\
	  $(OPENROAD) -log $(SLICE)/5_route.log flow/openroad/slice_route.tcl >/dev/null && grep '^route:' $(SLICE)/5_route.log)

# Slew, setup and hold ECO on extracted parasitics
# Where the ECO stops, the routed database goes on, so that one run still reaches the views and sign-off; the log
# says so.
eco-slice: route-slice
	$(call stage,eco-slice,$(SLICE)/5_eco.key,$(OPENROAD_COMMON) $(SLICE_CORNERS) flow/openroad/slice_eco.tcl flow/openroad/eco.tcl flow/openroad/route_violations.tcl \
	  flow/openroad/extract.tcl flow/openroad/route_extract.tcl $(SLICE)/5_route.odb,$(SLICE)/5_eco.odb,\
	  DESIGN=wcu_slice $(OPENROAD) -log $(SLICE)/5_extract.log flow/openroad/route_extract.tcl >/dev/null && \
	  { $(OPENROAD) -log $(SLICE)/5_eco.log flow/openroad/slice_eco.tcl >/dev/null && grep '^eco:' $(SLICE)/5_eco.log || \
	    { echo "eco-slice: the ECO stopped (see $(SLICE)/5_eco.log); the routed database stands"; \
	      cp $(SLICE)/5_route.odb $(SLICE)/5_eco.odb; }; })

# Final database, DEF, netlist, SPEF and GDS
# The fakeram macros ship no GDS, so their cells stay empty in the stream as in a stock block. KLayout would
# also read every LEF beside the DEF, the slice's own abstracts among them, so the technology copy turns that off.
ASAP7 := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7)/lef/fakeram_256x64.lef $(ASAP7)/lef/fakeram7_256x32.lef
SLICE_CELL_GDS := $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds
final-slice: eco-slice
	$(call stage,final-slice,$(SLICE)/final.key,$(OPENROAD_COMMON) $(SLICE_CORNERS) flow/openroad/slice_final.tcl flow/openroad/extract.tcl \
	  $(SLICE)/5_eco.odb,$(SLICE)/final.odb $(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.spef $(SLICE)/final.gds,\
	  $(OPENROAD) -log $(SLICE)/final.log flow/openroad/slice_final.tcl >/dev/null && grep '^final:' $(SLICE)/final.log && \
	  $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	    --output $(SLICE)/klayout.lyt --lef-files $(SLICE_LEFS) --reference-dir $(SLICE) && \
	  sed -i 's|</lefdef>|<read-lef-with-def>false</read-lef-with-def></lefdef>|' $(SLICE)/klayout.lyt && \
	  GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=wcu_slice -rd in_def=$$(realpath $(SLICE)/final.def) \
	    -rd in_files="$(SLICE_CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(SLICE)/final.gds \
	    -rd tech_file=$(SLICE)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(SLICE)/final_gds.log 2>&1)

# Abstract and timing views, one session for each corner
# The timing views are read without driving cells (timing_view in the SDC) and with the routed parasitics.
SLICE_VIEWS := $(SLICE)/wcu_slice.lef $(SLICE)/wcu_slice_clock.tcl $(SLICE)/wcu_slice_slow.lib $(SLICE)/wcu_slice_fast.lib $(SLICE)/wcu_slice_typical.lib
views-slice: final-slice
	$(call stage,views-slice,$(SLICE)/views.key,$(OPENROAD_COMMON) $(SLICE_CORNERS) $(GRADE_DIR)/tt.tcl \
	  flow/openroad/slice_views.tcl $(SLICE)/final.odb $(SLICE)/final.spef,$(SLICE_VIEWS),\
	  for corner in ss ff tt; do \
	    VIEW_CORNER=$$corner SIGNOFF_CORNER=$$corner $(OPENROAD) -log $(SLICE)/views_$$corner.log \
	      flow/openroad/slice_views.tcl >/dev/null && grep '^views:' $(SLICE)/views_$$corner.log || exit 1; \
	  done)
