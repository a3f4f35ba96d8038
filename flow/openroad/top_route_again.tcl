# Top detailed routing, second run on the nets of the remaining violations
# The nets named in the first run's violations lose their wires and are routed once more; on the routed slice, 17
# nets so unrouted came back with 0 violations in 19 minutes on 4 threads. This runs in a session of its own, so
# that the first run's database stands if it stops. Its router stops after iteration 3, before it could reach
# the stubborn tiles (two iterations on guides tiles come first).
set database build/bowfin_wcu/5_route_first.odb
set clock_tree_built 1
source flow/openroad/top_load.tcl
source flow/openroad/route_violations.tcl
set reports $build/reports

file delete -force $reports/5_route_drc.rpt
set violations 0
if {[file exists $reports/5_route_drc_first.rpt]} {
  file copy -force $reports/5_route_drc_first.rpt $reports/5_route_drc.rpt
  lassign [violation_nets $reports/5_route_drc_first.rpt] violations nets
}
if {$violations > 0} {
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
  puts "route: $unrouted nets of the $violations violations routed again"
  set_routing_layers -signal $route_layer_bottom-$route_layer_top -clock $clock_layer_bottom-$clock_layer_top
  route_with_retry route 3 [list -output_drc $reports/5_route_drc.rpt -droute_end_iter 3 -verbose 1]
  set violations [detailed_route_num_drvs]
}
puts "route: $violations violations after detailed routing"

write_db $build/5_route.odb
