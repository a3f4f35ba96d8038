# Top detailed routing
set database build/bowfin_wcu/5_1_global_route.odb
set clock_tree_built 1
source flow/openroad/top_load.tcl
set reports $build/reports
file mkdir $reports


# Route in detail
# The router counts its iterations from 0 and runs the one that -droute_end_iter names as well (a test on the
# routed slice with -droute_end_iter 1 ran iterations 0 and 1). When the violations stop falling, it turns to two
# iterations on guides tiles and then to stubborn tiles, and on this top an iteration on stubborn tiles outgrew the
# machine's memory twice: in the sixth routed top (iteration 12, from 28 to 47 GiB within six minutes, on 8 and on
# 6 threads alike) and in the seventh (iteration 8, from 28 to 42 GB within four minutes, after 81, 53, 46 and 46
# violations in iterations 4 to 7). The iterations therefore stop after iteration 5, ahead of both.
set top_route_iterations 5
set_routing_layers -signal $route_layer_bottom-$route_layer_top -clock $clock_layer_bottom-$clock_layer_top

# Check pin access first
# Later router sessions on the routed top stopped on scan enable pins without an access point (DRT-1231), so the
# connected pins of the standard cells that get none are counted and named before routing starts.
pin_access
set no_access {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    if {![llength [$iterm getPrefAccessPoints]]} {
      lappend no_access [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
puts "route: [llength $no_access] connected standard cell pins without an access point"
foreach pin_name [lrange $no_access 0 19] {
  puts "route: no access point at $pin_name"
}
detailed_route -output_drc $reports/5_route_drc_first.rpt -droute_end_iter $top_route_iterations -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after the first detailed routing"
if {$violations > 0 && ![file exists $reports/5_route_drc_first.rpt]} {
  error "route: the router counted $violations violations and wrote no report"
}
write_db $build/5_route_first.odb
