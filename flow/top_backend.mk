# Top power grid, scan, placement, clock tree, routing and GDS

# Slice views: place (the placed slice's abstract) or final (the routed slice)
SLICE_VIEW ?= final

ifeq ($(SLICE_VIEW),final)
SLICE_LEF := $(SLICE)/wcu_slice.lef
SLICE_LIB_SS := $(SLICE)/wcu_slice_slow.lib
SLICE_LIB_FF := $(SLICE)/wcu_slice_fast.lib
SLICE_GDS := $(SLICE)/final.gds
SLICE_VIEW_STAGE := views-slice
else
SLICE_LEF := $(SLICE)/3_place.lef
SLICE_LIB_SS := $(SLICE)/3_place_ss.lib
SLICE_LIB_FF := $(SLICE)/3_place_ss.lib
SLICE_GDS :=
SLICE_VIEW_STAGE := abstract-slice
endif
export SLICE_VIEW SLICE_LEF SLICE_LIB_SS SLICE_LIB_FF

TOP_LOAD := flow/openroad/top_load.tcl flow/openroad/rc.tcl flow/settings/bowfin_wcu.tcl flow/settings/wcu_slice.tcl \
  flow/constraints/bowfin_wcu.sdc /opt/signoff/sdc.tcl $(GRADE_DIR)/ss.tcl $(GRADE_DIR)/ff.tcl $(SLICE_LIB_SS) $(SLICE_LIB_FF)
KLAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

.PHONY: pdn-top bumps-top scan-top global-place-top place-top cts-top global-route-top route-top hold-top eco-top final-top

# Floorplan again with the chosen slice views, then taps and the power grid
# The slice stage that writes the chosen views comes first, so that make -j runs the two levels side by side
# without reading a view before it is written.
pdn-top: synth-top grade $(SLICE_VIEW_STAGE)
	$(call stage,pdn-top,$(TOP)/2_pdn.key,$(OPENROAD_COMMON) flow/settings/bowfin_wcu.tcl flow/openroad/top_floorplan.tcl \
	  flow/openroad/top_pdn.tcl flow/constraints/bowfin_wcu.sdc $(TOP)/synth.v $(SLICE_LEF) $(SLICE_LIB_SS),$(TOP)/2_pdn.odb,\
	  $(TOP_OPENROAD) -log $(TOP)/2_floorplan.log flow/openroad/top_floorplan.tcl >/dev/null && \
	  $(TOP_OPENROAD) -log $(TOP)/2_pdn.log flow/openroad/top_pdn.tcl >/dev/null && grep '^pdn:' $(TOP)/2_pdn.log)

# Bump feed points for the IR analysis, pasted into the sign-off configuration's [power] table
bumps-top: pdn-top
	$(call stage,bumps-top,$(TOP)/bump_sources.key,flow/openroad/top_bumps.tcl $(TOP)/2_pdn.odb,$(TOP)/bump_sources.toml,\
	  $(TOP_OPENROAD) -log $(TOP)/bump_sources.log flow/openroad/top_bumps.tcl >/dev/null && grep '^bumps:' $(TOP)/bump_sources.log)

scan-top: pdn-top
	$(call stage,scan-top,$(TOP)/2_scan.key,$(TOP_LOAD) flow/openroad/top_scan.tcl $(TOP)/2_pdn.odb,$(TOP)/2_scan.odb,\
	  $(TOP_OPENROAD) -log $(TOP)/2_scan.log flow/openroad/top_scan.tcl >/dev/null && grep '^scan:' $(TOP)/2_scan.log)

global-place-top: scan-top
	$(call stage,global-place-top,$(TOP)/3_1_global_place.key,$(TOP_LOAD) flow/openroad/top_global_place.tcl \
	  $(TOP)/2_scan.odb,$(TOP)/3_1_global_place.odb,\
	  $(TOP_OPENROAD) -log $(TOP)/3_1_global_place.log flow/openroad/top_global_place.tcl >/dev/null && \
	  grep '^scan:\|^place:' $(TOP)/3_1_global_place.log)

place-top: global-place-top
	$(call stage,place-top,$(TOP)/3_place.key,$(TOP_LOAD) flow/openroad/top_place.tcl flow/openroad/check_constraints.tcl flow/openroad/top_test_timing.tcl \
	  $(TOP)/3_1_global_place.odb,\
	  $(TOP)/3_place.odb,$(TOP_OPENROAD) -log $(TOP)/3_place.log flow/openroad/top_place.tcl >/dev/null && \
	  ! grep -E '^\[WARNING STA-[0-9]+\].*not found' $(TOP)/3_place.log && grep '^place:' $(TOP)/3_place.log)

# The slice's clock insertion delay comes from the routed slice's views, whichever views the top is placed with.
cts-top: place-top views-slice
	$(call stage,cts-top,$(TOP)/4_cts.key,$(TOP_LOAD) flow/openroad/top_cts.tcl flow/openroad/top_test_timing.tcl flow/openroad/top_slice_clock.tcl flow/openroad/top_clock_taps.tcl \
	  $(SLICE)/wcu_slice_clock.tcl $(TOP)/3_place.odb,$(TOP)/4_cts.odb,\
	  $(TOP_OPENROAD) -log $(TOP)/4_cts.log flow/openroad/top_cts.tcl >/dev/null && grep '^cts:' $(TOP)/4_cts.log)

# Global routing with repair on its parasitics, then detailed routing
global-route-top: cts-top
	$(call stage,global-route-top,$(TOP)/5_1_global_route.key,$(TOP_LOAD) flow/openroad/top_global_route.tcl \
	  flow/openroad/top_global_route_hold.tcl flow/openroad/top_route_layers.tcl flow/openroad/top_sizing.tcl \
	  flow/openroad/hold_cells.tcl flow/openroad/top_test_timing.tcl $(TOP)/4_cts.odb,\
	  $(TOP)/5_1_global_route.odb,$(TOP_OPENROAD) -log $(TOP)/5_1_global_route.log flow/openroad/top_global_route.tcl >/dev/null && \
	  $(TOP_OPENROAD) -log $(TOP)/5_1_global_route_hold.log flow/openroad/top_global_route_hold.tcl >/dev/null && \
	  grep -h '^route:' $(TOP)/5_1_global_route.log $(TOP)/5_1_global_route_hold.log)

route-top: global-route-top
	$(call stage,route-top,$(TOP)/5_route.key,$(TOP_LOAD) flow/openroad/top_route.tcl $(TOP)/5_1_global_route.odb,$(TOP)/5_route.odb,\
	  $(TOP_OPENROAD) -log $(TOP)/5_route.log flow/openroad/top_route.tcl >/dev/null && grep '^route:' $(TOP)/5_route.log && \
	  cp $(TOP)/5_route_first.odb $(TOP)/5_route.odb && \
	  { [ ! -f $(TOP)/reports/5_route_drc_first.rpt ] || cp $(TOP)/reports/5_route_drc_first.rpt $(TOP)/reports/5_route_drc.rpt; })

# The second router session on the nets of the remaining violations (flow/openroad/top_route_again.tcl) is left out:
# it keeps the clock tree's non-default rules, which such a session applies to the drawn clock wires (record
# Post-route ECO runs), and in run B it held 26.7 GB for 21 minutes without a result before it was stopped. The
# post-route ECO (hold-top) routes those nets again with the rules dropped.

# Slew, setup and hold ECO on extracted parasitics
# Not in the chain to the GDS: at the top, repair on routed parasitics reroutes each new buffer's nets globally
# (about 11 s a buffer at global route), so a hold repair of some hundred endpoints would take hours.
eco-top: route-top
	$(call stage,eco-top,$(TOP)/5_eco.key,$(TOP_LOAD) flow/openroad/top_eco.tcl flow/openroad/eco.tcl flow/openroad/route_violations.tcl flow/openroad/extract.tcl \
	  flow/openroad/route_extract.tcl $(TOP)/5_route.odb,$(TOP)/5_eco.odb,\
	  DESIGN=bowfin_wcu $(TOP_OPENROAD) -log $(TOP)/5_extract.log flow/openroad/route_extract.tcl >/dev/null && \
	  $(TOP_OPENROAD) -log $(TOP)/5_eco.log flow/openroad/top_eco.tcl >/dev/null && grep '^eco:' $(TOP)/5_eco.log)

# Hold ECO on the routed database: delay cells at the hold misses, and only their nets routed again
# Its router session drops the clock tree's non-default rules first: with them, it reported 902 markers (890 on
# clock nets, mostly spacing to the rails) and rerouted clock wires around them, and hold at the final stage fell
# from -5.7 to -12.3 ps at FF (closure runs). Where the ECO stops before it has written its database (the marker
# 5_hold.written follows the database), the routed database stands.
hold-top: route-top
	$(call stage,hold-top,$(TOP)/5_hold.key,$(TOP_LOAD) flow/openroad/top_hold_eco.tcl flow/openroad/eco_repair.tcl flow/openroad/hold_cells.tcl flow/openroad/route_violations.tcl flow/openroad/top_names.tcl flow/openroad/top_sizing.tcl \
	  flow/openroad/extract.tcl flow/openroad/top_extract.tcl $(TOP)/5_route.odb,$(TOP)/5_hold.odb,\
	  $(TOP_OPENROAD) -log $(TOP)/5_extract.log flow/openroad/top_extract.tcl >/dev/null && \
	  rm -f $(TOP)/5_hold.written && \
	  { $(TOP_OPENROAD) -log $(TOP)/5_hold.log flow/openroad/top_hold_eco.tcl >/dev/null && \
	    grep '^eco:' $(TOP)/5_hold.log | grep -v 'miss left at' || \
	    { [ -f $(TOP)/5_hold.written ] && \
	      echo "hold-top: the ECO session failed after writing its database ($$(cat $(TOP)/5_hold.written)); that database stands"; } || \
	    { echo "hold-top: the hold ECO stopped (see $(TOP)/5_hold.log); the routed database stands"; \
	      cp $(TOP)/5_route.odb $(TOP)/5_hold.odb; }; })

# Final views from the routed database, then the GDS with the slice's and the cells' layouts merged in
# The top's own via cells are renamed in the merge (flow/gds_merge.py): under the router's names they had taken on
# the slice GDS's vias of the same names, which changed the slice cell and the top's vias (third routed top).
# KLayout would also read the routing stage's copy of the slice abstract beside the DEF (a duplicate MACRO), so the
# technology copy turns that off, as at the slice.
final-top: hold-top
	$(call stage,final-top,$(TOP)/final.key,$(TOP_LOAD) flow/openroad/top_final.tcl flow/openroad/top_names.tcl flow/openroad/top_handoff.tcl \
	  flow/openroad/extract.tcl flow/gds_merge.py $(TOP)/5_hold.odb $(SLICE_GDS),\
	  $(TOP)/final.odb $(TOP)/final.gds,\
	  $(TOP_OPENROAD) -log $(TOP)/final.log flow/openroad/top_final.tcl >/dev/null && grep '^final:' $(TOP)/final.log && \
	  $(TOP_OPENROAD) -log $(TOP)/final_handoff.log flow/openroad/top_handoff.tcl >/dev/null && \
	  grep '^final:' $(TOP)/final_handoff.log && \
	  $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(TOP)/klayout.lyt \
	    --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_64x28,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
	    $(SLICE_LEF) --reference-dir $(TOP) >$(TOP)/gds.log && \
	  sed -i 's|</lefdef>|<read-lef-with-def>false</read-lef-with-def></lefdef>|' $(TOP)/klayout.lyt && \
	  GDS_ALLOW_EMPTY='fakeram.*$(if $(SLICE_GDS),,|wcu_slice)' klayout -zz -rd design_name=bowfin_wcu -rd in_def=$$(realpath $(TOP)/final.def) \
	    -rd in_files="$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds $(SLICE_GDS)" \
	    -rd out_file=$(TOP)/final.gds -rd tech_file=$(TOP)/klayout.lyt -rd via_prefix=bowfin_wcu_ \
	    -r flow/gds_merge.py >>$(TOP)/gds.log && \
	  echo "final: GDS $(TOP)/final.gds")
