# Top global routing
set database build/bowfin_wcu/4_cts.odb
set clock_tree_built 1
source flow/openroad/top_load.tcl
source flow/openroad/rc.tcl
source flow/openroad/hold_cells.tcl
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

source flow/openroad/top_route_layers.tcl

# Free the test pins for repair
# As in the clock tree stage, the shift paths are repaired with the function and the static pins stay untimed.
source flow/openroad/top_test_timing.tcl
time_scan_paths

# Route globally
# Overflow that the global router leaves after its iterations goes on to the detailed router, whose violations
# the stage reports.
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file $reports/5_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
corner_slacks "route: global"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $reports/5_global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/5_global_route_hold.rpt

# Delay the clocks of the registers at the ends of the slowest paths
# The fetch check line fans out to the whole busy table, and its paths into the shadow buffer's counters missed
# setup at SS at global route (seventh routed top -12.1 ps, a trial top -9.1 ps), each captured on a register
# tree leaf 83 to 131 ps before the launching port register's. At placement the same pair read 35 ps apart, so
# the registers are chosen on global-route parasitics. Each endpoint register under useful_skew_slack takes a
# BUFx4 (about 30 ps) ahead of its clock pin, where the paths that it launches keep useful_skew_delay more setup
# slack than the limit and its data input as much more hold slack. The scan input's hold is left to hold repair,
# whose delay cells there stay off the function's paths. Registers on any path from or to a port keep their clocks
# for the port budgets and the port skew limit: in the first closure run this step delayed the fetch check line,
# which sits behind its input multiplexer and so outside the flow's own list of port registers.
set useful_skew_slack 10.0
set useful_skew_delay 30.0
set port_set {}
foreach name [port_registers] {
  dict set port_set $name 1
}
set skew_groups {}
foreach pin [sta::endpoints] {
  if {[$pin is_top_level_port] || [get_property $pin slack_max] >= $useful_skew_slack} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  set name [$inst getName]
  set clock_pin [$inst findITerm CLK]
  if {[[$inst getMaster] isBlock] || $clock_pin eq "NULL" || [dict exists $port_set $name] || \
    [string match ICG* [[$inst getMaster] getName]]} continue
  # Sign-off's port skew counts every register on a path from or to a port, also behind logic
  if {[llength [find_timing_paths -from [all_inputs -no_clocks] -to [get_pins $name/D] -unconstrained]] || \
    [llength [find_timing_paths -from [get_pins $name/CLK] -to [all_outputs] -unconstrained]]} continue
  set room 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" || \
      [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    set sta_pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
    if {$sta_pin eq ""} continue
    if {[$iterm isOutputSignal]} {
      set slack [get_property $sta_pin slack_max]
      if {$slack ne "INF" && $slack < $useful_skew_slack + $useful_skew_delay} {
        set room 0
      }
    } else {
      set slack [get_property $sta_pin slack_min]
      if {$slack ne "INF" && $slack < $hold_margin + $useful_skew_delay} {
        set room 0
      }
    }
  }
  if {$room} {
    dict lappend skew_groups [[$clock_pin getNet] getName] $name
  }
}

# Repair slew, setup and hold on placement parasitics, then legalize and route again
# On global-route parasitics every repeater that slew repair inserts reroutes its nets globally, which took about
# 11 s a buffer here (320 buffers in an hour under global_route -start_incremental, and the same without it).
# Repair therefore runs on placement estimates as in the clock tree stage, the cells are legalized once, and the
# design is routed globally again; the reports above and below give the global-route figures.
estimate_parasitics -placement
set skewed 0
dict for {net_name names} $skew_groups {
  set sum_x 0
  set sum_y 0
  foreach name $names {
    lassign [[$block findInst $name] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $names]
  # A list of names in one get_pins matched nothing here, and insert_buffer then gave no error
  set clock_pins {}
  foreach name $names {
    lappend clock_pins {*}[get_pins $name/CLK]
  }
  if {[llength $clock_pins] != $count} {
    error "route: [llength $clock_pins] clock pins found for the $count registers on $net_name"
  }
  insert_buffer -buffer_cell [lindex [get_lib_cells BUFx4_ASAP7_75t_L] 0] -load_pins $clock_pins \
    -location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]] \
    -buffer_name useful_skew_$skewed -net_name useful_skew_net_$skewed
  puts "route: [join $names {, }] on $net_name delayed for setup"
  incr skewed
}
puts "route: $skewed clock buffers for useful skew"
set weak_cells [get_lib_cells {*xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*}]
set_dont_use $weak_cells
repair_design -slew_margin $slew_margin -max_utilization [expr {100 * $max_utilization}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal \
  -max_utilization [expr {100 * $max_utilization}]
unset_dont_use $weak_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization [expr {100 * $max_utilization}]
move_off_slices route
move_delay_cells_to_loads route
detailed_placement
check_placement -verbose

# Keep the repeaters that repair put on clock nets on the trunk layers
# repair_design buffers a long clock net like any other and gives the new net the signal type, so the global router
# took it for a signal and routed it on M2 to M5 (in the slice, net6694 behind wire6695 had 7.2 um on M4). Every net
# from a clock port through buffers, inverters and clock gates gets the clock type back before the next route.
proc mark_clock_nets {ports} {
  set block [ord::get_db_block]
  set pending {}
  foreach port $ports {
    lappend pending [[$block findBTerm $port] getNet]
  }
  set seen {}
  set marked 0
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[$net getSigType] ne "CLOCK"} {
      $net setSigType CLOCK
      incr marked
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      if {[regexp {^(BUF|INV|HB)} [$master getName]] || \
        ([string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list [dict size $seen] $marked]
}
lassign [mark_clock_nets {clk ring_clk}] clock_net_count clock_nets_marked
puts "route: $clock_nets_marked of $clock_net_count clock nets given the clock type back after repair"

global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file $reports/5_global_route_repair.rpt -verbose
estimate_parasitics -global_routing
corner_slacks "route: after repair"

# Strengthen the buffers that drive slow pins on global-route parasitics
# A net that crosses a slice runs on M7 with no room for a repeater, and in the routed top such 80 um crossings
# carried 2.5 times their estimated load, with up to 243 ps of slew behind a BUFx3. Each buffer or inverter that
# drives a pin over route_slew_limit here takes a strong size of its kind and threshold flavour. A size change
# needs only legalization and a new global route, where a new repeater would reroute its nets one at a time.
# Sign-off's extraction read 1.47 times the global-route slew on the worst crossing of the second routed top
# (226 against 154 ps), so the limit here is the specification's 90 ps over 1.45, and the rounds repeat while
# new routes bring new slow pins. A third round stopped OpenSTA on an assertion (a graph edge out of range) in the
# top built on the signed-off slice, so there are two.
set route_slew_limit 62
source flow/openroad/top_sizing.tcl
set crossing_m7_um 30.0
lassign [upsize_crossing_drivers $crossing_m7_um] crossings upsized
puts "route: $crossings nets with $crossing_m7_um um of M7 or more, $upsized of their drivers upsized"
if {$upsized} {
  detailed_placement
  check_placement -verbose
  global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
    -congestion_report_file $reports/5_global_route_crossings.rpt -verbose
  estimate_parasitics -global_routing
  corner_slacks "route: after upsizing the crossing drivers"
}

for {set round 1} {$round <= 2} {incr round} {
  lassign [upsize_slow_drivers $route_slew_limit] upsized kept
  puts "route: round $round: $upsized drivers upsized for slew over $route_slew_limit ps,\
    $kept other drivers of slow pins left"
  if {!$upsized} break
  detailed_placement
  check_placement -verbose
  global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
    -congestion_report_file $reports/5_global_route_slew.rpt -verbose
  estimate_parasitics -global_routing
  corner_slacks "route: after upsizing round $round"
}

# Continue in a session of its own
# The split came from a segmentation fault (in sta::Path::vertex) at the hold step's path search, which was later
# traced to the hold procs reading slack while they held path objects (mended in hold_cells.tcl). The sized
# database is written here, and top_global_route_hold.tcl routes it again in a fresh session for the hold step.
write_db $build/5_1_global_route_sized.odb
