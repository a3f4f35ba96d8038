# Port timing of a level's hand-off views or of its flat netlist

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set side $::env(HANDOFF_SIDE)
set out $::env(HANDOFF_DIR)/$level
set work $::env(HANDOFF_DIR)/work/$level
file mkdir $work
set_cmd_units -time ps -capacitance fF

# Declare the level's ports as its netlist does
proc port_declarations {netlist module} {
  set handle [open $netlist]
  set inside 0
  set declarations {}
  while {[gets $handle line] >= 0} {
    if {[regexp "^module $module \\(" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^endmodule} $line]} {
      break
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend declarations [list $direction [string trim $range] $name]
    }
  }
  close $handle
  if {![llength $declarations]} {
    error "no port of $module in $netlist"
  }
  return $declarations
}

if {$side eq "view"} {
  # Wrap the late and the early view in a module with the same ports
  # HANDOFF_VIEW_CORNER names another corner's views, to see the check fail on them.
  set view_corner [expr {[info exists ::env(HANDOFF_VIEW_CORNER)] ? $::env(HANDOFF_VIEW_CORNER) : $corner}]
  read_liberty -max $out/${level}_$view_corner.lib
  read_liberty -min $out/${level}_${view_corner}_early.lib
  set declarations [port_declarations $out/$level.v $level]
  set wrapper [open $work/wrapper.v w]
  puts $wrapper "module ${level}_wrapper ([join [lmap port $declarations {lindex $port 2}] {, }]);"
  foreach port $declarations {
    puts $wrapper "  [lindex $port 0] [lindex $port 1] [lindex $port 2];"
  }
  puts $wrapper "  $level u_view ([join [lmap port $declarations {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $work/wrapper.v
  link_design ${level}_wrapper
  puts "compare: $level $corner timing of the $view_corner views"
} else {
  # Link the flat netlist with the routed parasitics of each copy
  set grade_lists_only 1
  source $::env(GRADE_DIR)/$corner.tcl
  unset grade_lists_only
  foreach library [concat $grade_liberty $grade_macro_liberty] {
    read_liberty $library
  }
  if {$level eq "bowfin_wcu"} {
    read_verilog $::env(HANDOFF_DIR)/wcu_slice/wcu_slice.v
  }
  read_verilog $out/$level.v
  link_design $level
  read_spef $out/$level.spef
  set copies [get_cells -quiet -filter "ref_name == wcu_slice" *]
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(HANDOFF_DIR)/wcu_slice/wcu_slice.spef
  }
  report_parasitic_annotation
  puts "compare: $level $corner timing of the flat netlist with [llength $copies] slice copies"
}

# Time every port against its clock at the port, with no delay outside
create_clock -name clk -period 943 [get_ports clk]
set clocks clk
if {[llength [get_ports -quiet ring_clk]]} {
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
  lappend clocks ring_clk
}
set_clock_uncertainty -setup 30 [get_clocks $clocks]
set_clock_uncertainty -hold 8 [get_clocks $clocks]
set_propagated_clock [get_clocks $clocks]
set_case_analysis 0 [get_ports test_mode]
set_load 4 [all_outputs]

# Apply the grade's derates, but not on the views, which carry them
source $::env(GRADE_DIR)/$corner.tcl
if {$side eq "view"} {
  set views [get_lib_cells */$level]
  set_timing_derate -early 1.0 -cell_delay $views
  set_timing_derate -late 1.0 -cell_delay $views
}

# Group the data ports by interface and direction
# The resets and the test ports are left out: their function-mode exceptions are not part of this timing.
set groups {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk ring_clk rst_n ring_rst_n test_mode} || [string match scan_* $name]} continue
  set clock [expr {[string match ring_* $name] ? "ring_clk" : "clk"}]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
  dict lappend groups "[lindex [split $name _] 0] $direction" $port
}

# Report each group's worst setup and hold slack
proc worst_slack {ports side} {
  set worst ""
  foreach port $ports {
    foreach edge {rise fall} {
      set slack [get_property $port slack_${side}_$edge]
      if {[string is double -strict $slack] && abs($slack) < 1e9 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

set result [open $::env(HANDOFF_RESULT) w]
puts $result "group\tports\tsetup_ps\thold_ps"
dict for {group ports} $groups {
  puts $result "$group\t[llength $ports]\t[worst_slack $ports max]\t[worst_slack $ports min]"
}
close $result
puts "compare: done"
