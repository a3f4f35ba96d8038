# Top detailed routing
set database build/bowfin_wcu/5_1_global_route.odb
set clock_tree_built 1
source flow/openroad/top_load.tcl
set reports $build/reports
file mkdir $reports

source flow/openroad/route_violations.tcl

# Route in detail
# The router counts its iterations from 0 and runs the one that -droute_end_iter names as well (a test on the
# routed slice with -droute_end_iter 1 ran iterations 0 and 1), so the iterations here stop after iteration 10, its
# first on guides tiles. In the sixth routed top, iteration 12, the router's first on stubborn tiles, grew from 28
# to 47 GiB within six minutes and was killed by the OOM killer, on 8 and on 6 threads alike and with
# -droute_end_iter 12, after iterations 10 and 11 had both left 77 violations. The nets of the violations that remain then
# lose their wires and are routed once more in a second run of the router, which routes only nets without
# wires and the places around them.
set top_route_iterations 10
set_routing_layers -signal $route_layer_bottom-$route_layer_top -clock $clock_layer_bottom-$clock_layer_top
detailed_route -output_drc $reports/5_route_drc_first.rpt -droute_end_iter $top_route_iterations -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after the first detailed routing"
if {$violations > 0 && ![file exists $reports/5_route_drc_first.rpt]} {
  error "route: the router counted $violations violations and wrote no report"
}
file delete -force $reports/5_route_drc.rpt
if {[file exists $reports/5_route_drc_first.rpt]} {
  file copy -force $reports/5_route_drc_first.rpt $reports/5_route_drc.rpt
}
write_db $build/5_route_first.odb

if {$violations > 0} {
  lassign [violation_nets $reports/5_route_drc_first.rpt] listed nets
  if {$listed != $violations} {
    error "route: the report lists $listed violations, the router counted $violations"
  }
  set unrouted 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route: violation net $name is not in the database"
    }
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "route: $unrouted nets of the violations routed again"
  detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter $top_route_iterations -verbose 1
  set violations [detailed_route_num_drvs]
}
puts "route: $violations violations after detailed routing"

write_db $build/5_route.odb
