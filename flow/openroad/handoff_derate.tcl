# Grade derates into a hand-off timing view

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)/$level
set work $::env(HANDOFF_DIR)/work/$level
set underated $work/${level}_${corner}_underated.lib
set_cmd_units -time ps -capacitance fF

# Link the level's netlist with the routed parasitics, the slices by their own views
set grade_lists_only 1
source $::env(GRADE_DIR)/$corner.tcl
unset grade_lists_only
set libraries [concat $grade_liberty $grade_macro_liberty]
if {$level eq "bowfin_wcu"} {
  lappend libraries $::env(HANDOFF_DIR)/wcu_slice/wcu_slice_$corner.lib
}
foreach library $libraries {
  read_liberty $library
}
read_verilog $out/$level.v
link_design $level
read_spef $out/$level.spef

# Read the view's constraints without their port delays
# write_timing_model times every port from its clock pin with no delay outside, and so does this session, but
# keeps the clocks, case analysis, loads and exceptions that the view was written with.
set source [open $work/view_$corner.sdc]
set constraints [open $work/derate_$corner.sdc w]
while {[gets $source line] >= 0} {
  if {![regexp {^set_(input|output)_delay } $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $work/derate_$corner.sdc
unset_case_analysis [get_ports scan_en]

# Drop the uncertainty, so that an output's slack gives its arrival
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set clocks [lmap clock [all_clocks] {get_full_name $clock}]

proc port_clock {name} {
  if {[llength [get_clocks -quiet ring_clk]] && ([string match ring_* $name] || $name in {scan_in[5] scan_out[5]})} {
    return ring_clk
  }
  return clk
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clocks} {
    set_input_delay 0 -clock [port_clock $name] $port
  }
}
foreach port [all_outputs] {
  set_output_delay 0 -clock [port_clock [get_full_name $port]] $port
}

# List the view's arcs: pin, related pin, timing type and the edge of each table
set arcs {}
set handle [open $underated]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line -> table]} {
    dict set arcs [list $pin $related $type [expr {[string match *rise* $table] ? "rise" : "fall"}]] 1
  }
}
close $handle
puts "derate: $level $corner: [dict size $arcs] arc tables in $underated"

# Count the starts of each output's arcs
set starts {}
dict for {arc unused} $arcs {
  dict set related_of [lindex $arc 0] [lindex $arc 1] 1
}
dict for {pin relateds} $related_of {
  dict set starts $pin [dict size $relateds]
}

# Measure an arc: a check's slack at the input, or the arrival at the output
# With no delay outside and the clock at the port, an output's late arrival is the period less its setup slack,
# and its early arrival is its hold slack.
proc measure {arc side} {
  lassign $arc pin related type edge
  set port [get_ports $pin]
  if {[regexp {^(setup|recovery|hold|removal)_} $type -> check]} {
    set value [get_property $port slack_[expr {$check in {setup recovery} ? "max" : "min"}]_$edge]
  } elseif {[regexp {^(rising_edge|falling_edge|combinational)} $type] && [dict get $::starts $pin] == 1} {
    set value [get_property $port slack_${side}_$edge]
    if {[string is double -strict $value] && $side eq "max"} {
      set value [expr {[get_property [get_clocks [port_clock $pin]] period] - $value}]
    }
  } elseif {[regexp {^(rising_edge|falling_edge|combinational)} $type]} {
    # An output with arcs from a clock and from an input (a ready output that the reset forces low) takes each
    # arc's arrival from its own start.
    set from [expr {$type eq "combinational" ? [get_ports $related] : [get_clocks $related]}]
    set value ""
    foreach path [find_timing_paths -from $from -${edge}_to $port -path_delay $side -group_path_count 1 \
      -endpoint_path_count 1] {
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      if {$value eq "" || ($side eq "max" && $arrival > $value) || ($side eq "min" && $arrival < $value)} {
        set value $arrival
      }
    }
  } else {
    return ""
  }
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return ""
  }
  return $value
}

# Measure with the grade's derates, then without
# write_timing_model leaves every derate out of the view, also those on instances and nets, so the view would time
# the paths inside the level without OCV and aging. Each arc is moved by what the derates change in the level's own
# timing: a check by the change in slack, a clock-to-output or through arc by the change in arrival. The late view
# takes the late arrivals and the early view the early ones, since one Liberty arc serves both.
source $::env(GRADE_DIR)/$corner.tcl
set derated {}
dict for {arc unused} $arcs {
  dict set derated $arc [list [measure $arc max] [measure $arc min]]
}
unset_timing_derate
set plain {}
dict for {arc unused} $arcs {
  dict set plain $arc [measure $arc max]
}

# Shift each table: a check by the loss in slack, an arrival by its gain
set shifts {late {} early {}}
set missing 0
dict for {arc values} $derated {
  lassign $values late early
  set base [dict get $plain $arc]
  set type [lindex $arc 2]
  if {[string match *clock_tree_path $type]} continue
  if {$base eq "" || $late eq "" || $early eq ""} {
    incr missing
    puts "derate: no path for [join $arc { }]"
    continue
  }
  if {[regexp {^(setup|recovery|hold|removal)_} $type]} {
    dict set shifts late $arc [expr {$base - $late}]
    dict set shifts early $arc [expr {$base - $late}]
  } else {
    dict set shifts late $arc [expr {$late - $base}]
    dict set shifts early $arc [expr {$early - $base}]
  }
}
if {$missing} {
  error "derate: $missing arcs without a path"
}

# Write the late and the early view
foreach {view suffix} {late "" early _early} {
  set source [open $underated]
  set target [open $out/${level}_$corner$suffix.lib w]
  set shift ""
  set largest 0.0
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line -> table]} {
      set key [list $pin $related $type [expr {[string match *rise* $table] ? "rise" : "fall"}]]
      set shift [expr {[dict exists $shifts $view $key] ? [dict get $shifts $view $key] : ""}]
    } elseif {$shift ne "" && [regexp {^(\s*values\()(.*)(\);)\s*$} $line -> head numbers tail]} {
      set moved [regsub -all {[-0-9.eE+]+} $numbers "\[format %.5f \[expr {&+$shift}\]\]"]
      set line "$head[subst $moved]$tail"
      set largest [expr {max($largest, abs($shift))}]
      set shift ""
    } elseif {[regexp {^library \(} $line]} {
      set line "library (${level}_$corner$suffix) \{"
    }
    puts $target $line
  }
  close $source
  close $target
  puts [format "derate: %s %s %s view written, largest shift %.1f ps" $level $corner $view $largest]
}
