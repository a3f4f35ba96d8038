# Post-route timing and slew ECO

# Free the test pins for repair
# As in the routing stages, the static test pins leave case analysis so that repair sees the shift paths.
foreach pin {scan_en test_mode} {
  unset_case_analysis [get_ports $pin]
  set_false_path -from [get_ports $pin]
}

# Time with routed parasitics
# ECO_PARASITICS names a folder of sign-off SPEF files (SS.spef, FF.spef) of this very layout, so that repair starts
# from the figures sign-off reported. Without it the routed database's own extraction is read.
source flow/openroad/extract.tcl
if {[info exists ::env(ECO_PARASITICS)]} {
  foreach corner $corners {
    set spef $::env(ECO_PARASITICS)/[string toupper $corner].spef
    puts "eco: $corner parasitics from $spef"
    read_spef -corner $corner $spef
  }
} else {
  foreach corner $corners {
    read_spef -corner $corner $build/5_route.spef
  }
}
proc report_slack {label} {
  foreach corner $::corners {
    puts [format "eco: %s, %s setup %.1f ps, hold %.1f ps" $label [string toupper $corner] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
}
report_slack "before repair"
report_check_types -max_slew -violators > $reports/5_eco_slew_before.rpt

# Record placement and connections
set placed {}
set connections {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# Repair slew, setup and hold
# Keep the weak and delay cells out of slew and setup repair
# The first round drove a 41 um wire from an HB1xp67 and lost 30 ps of setup on it once routed.
set weak_cells [get_lib_cells {*xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*}]
remove_fillers
global_route -start_incremental
set_dont_use $weak_cells
repair_design -slew_margin $slew_margin -max_utilization [expr {100 * $eco_utilization}]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_utilization [expr {100 * $eco_utilization}]
unset_dont_use $weak_cells

# Repair hold with 6 ps
# The routed parasitics are already in, so only the margin kept for flat timing remains.
set eco_hold_margin 6
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
  -max_utilization [expr {100 * $eco_utilization}]
report_slack "after repair"

# Legalize only new and resized cells
# A cell swapped to another threshold voltage keeps its footprint, so it is held in place too.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} continue
  set before [$db findMaster [lindex [dict get $placed $name] 0]]
  if {[$before getWidth] == [[$inst getMaster] getWidth]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Unroute every net whose pins changed or moved
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set before [expr {[dict exists $placed [$inst getName]] ? [dict get $placed [$inst getName]] : {}}]
      if {$before ne {} && $before ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco: $touched nets to reroute"

# Route the changes
set_routing_layers -signal $route_layer_bottom-$route_layer_top -clock $clock_layer_bottom-$clock_layer_top
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt
route_with_retry eco 4 [list -output_drc $reports/5_eco_drc.rpt -verbose 1]
set violations 0
if {[file exists $reports/5_eco_drc.rpt]} {
  set report [open $reports/5_eco_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $report
}
puts "eco: $violations violations after detailed routing"

# Fill the rows and connect the supplies
if {[llength $eco_fill]} {
  filler_placement $eco_fill
}
global_connect
check_placement -verbose

write_db $build/5_eco.odb
if {$violations && $eco_stop_on_violations} {
  error "eco: $violations violations remain, see $reports/5_eco_drc.rpt"
}

# Time the result on its own extracted wires
# Extraction drops the router's patches, so it follows the last write of the database.
extract_wires $build/5_eco_result.spef $corners
report_slack "routed"
report_check_types -max_slew -violators > $reports/5_eco_slew_after.rpt
