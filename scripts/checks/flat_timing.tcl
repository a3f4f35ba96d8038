# Flat timing across the hierarchy

set corner $::env(SIGNOFF_CORNER)
set mode $::env(SIGNOFF_MODE)
set grade [dict get {SS ss FF ff} $corner]
set out $::env(FLAT_OUT)
file mkdir $out

# Read the corner's libraries
set grade_lists_only 1
source build/grade/$grade.tcl
unset grade_lists_only
foreach lib [concat $grade_liberty $grade_macro_liberty] {
  read_liberty $lib
}
set_cmd_units -time ps

# Link the top with its slices
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design bowfin_wcu
set slices [get_cells -filter "ref_name == wcu_slice" *]
set names {}
foreach slice $slices {
  lappend names [get_full_name $slice]
}
puts "flat: [llength $slices] slices: $names"

# Read each level's parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

# List each unannotated driver with its cell and net
set report [open $out/annotation.rpt]
set listing [open $out/unannotated.tsv w]
set section ""
foreach line [split [read $report] "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "drivers" : "partial"}]
  } elseif {$section eq "drivers" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins $name]
    set net [$pin net]
    set net_name [expr {$net eq "NULL" ? "-" : [get_full_name $net]}]
    puts $listing "$name\t[get_property [$pin instance] ref_name]\t$net_name"
  }
}
close $report
close $listing

# Read the mode's constraints on the built trees
set ::clock_tree_built 1
read_sdc flow/constraints/bowfin_wcu.sdc
if {$mode eq "func"} {
  read_sdc flow/constraints/bowfin_wcu_func.sdc
}
set_propagated_clock [all_clocks]

# Open the clock gates that test_mode holds open
# The gates' Liberty gives GCLK a rising arc without a condition and falling arcs under ENA | SE. sta turns the
# unconditional arc off while SE is held at 1, so no rising clock edge passes a gate in the shift mode. Holding SE
# at 0 and dropping the ENA check gives the open gate its arcs back, and ENA does not matter while SE is 1.
set opened {}
set enables {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" -hierarchical *] {
  set enable [get_pins [get_full_name $gate]/SE]
  if {[sta::pin_sim_logic_value $enable] eq "1"} {
    lappend opened $gate
    lappend enables $enable
  }
}
if {[llength $opened]} {
  set_case_analysis 0 $enables
  set_disable_timing -from CLK -to ENA $opened

  # Read the constraints again on the opened gates
  # The port budgets count from the mean clock arrival of the registers that the SDC finds. Read with the gates
  # still closed, the shift mode's mean left out every register behind a gate (the ingress port registers among
  # them) and came 80 ps early, so the inputs' hold budgets there missed by up to 9.3 ps where sign-off's shift
  # mode, which times those registers, had none.
  read_sdc flow/constraints/bowfin_wcu.sdc
  if {$mode eq "func"} {
    read_sdc flow/constraints/bowfin_wcu_func.sdc
  }
  set_propagated_clock [all_clocks]
}
set listing [open $out/opened_gates.txt w]
foreach enable $enables {
  puts $listing [get_full_name $enable]
}
close $listing
puts "flat: [llength $opened] clock gates held open by SE"

# Report paths and slack
check_setup -verbose -no_clock -loops -generated_clocks > $out/check_setup.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/hold.rpt
foreach side {max min} {
  set worst [sta::worst_slack_cmd $side]
  set label [dict get {max setup min hold} $side]
  if {$worst > 1e20} {
    puts "flat: $corner $mode $label none"
  } else {
    puts [format "flat: %s %s %s %.1f ps" $corner $mode $label [sta::time_sta_ui $worst]]
  }
}

# Collect the registers at every port of each level
# A register's latency is the midpoint of its early and late arrival, as the port budgets count it.
proc clock_pins_of {points} {
  set cells {}
  set found {}
  foreach point $points {
    # Skip the ports among the start and end points. Asking get_fanin for cells in their place gives the top instance,
    # and asking for its pins ended sta with a segmentation fault in the shift mode, where rst_n reaches the ready
    # outputs through the reset bypass.
    if {[$point is_top_level_port]} continue
    dict set cells [get_full_name [$point instance]] [$point instance]
  }
  foreach cell [dict values $cells] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
      lappend found [get_full_name $pin]
    }
  }
  return $found
}

set untimed {clk ring_clk rst_n test_mode scan_en scan_in* scan_out*}
set groups {}
set top_inputs {}
set top_outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set skip 0
  foreach pattern $untimed {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} continue
  if {[get_property $port direction] eq "input"} {
    lappend top_inputs $port
  } else {
    lappend top_outputs $port
  }
}
set pins [concat [clock_pins_of [get_fanout -flat -from $top_inputs -endpoints_only]] \
  [clock_pins_of [get_fanin -flat -to $top_outputs -startpoints_only]]]
dict set groups ports $pins

foreach slice $slices {
  set name [get_full_name $slice]
  set pins {}
  foreach pin [get_pins $name/*] {
    set pin_name [lindex [split [get_full_name $pin] /] end]
    set skip 0
    foreach pattern $untimed {
      if {[string match $pattern $pin_name]} {
        set skip 1
      }
    }
    if {$skip} continue
    lappend pins {*}[clock_pins_of [get_fanout -flat -from $pin -endpoints_only]]
    lappend pins {*}[clock_pins_of [get_fanin -flat -to $pin -startpoints_only]]
  }
  dict set groups $name [lsort -unique $pins]
}

# Write each register's latency by clock
set table [open $out/latency.tsv w]
puts $table "corner\tmode\tclock\tgroup\tpin\tperiod_ps\tlatency_ps"
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set period [get_property $clock period]
  set members {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set members [get_full_name $pin] 1
  }
  dict set groups all [dict keys $members]
  set unreached {}
  dict for {group names} $groups {
    foreach pin_name [lsort -unique $names] {
      if {![dict exists $members $pin_name]} continue
      set pin [get_pins $pin_name]
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 \
        || abs($late) > 1e9} {
        dict set unreached $pin_name 1
        continue
      }
      puts $table [format "%s\t%s\t%s\t%s\t%s\t%.1f\t%.1f" $corner $mode $clock_name $group $pin_name $period \
        [expr {($early + $late) / 2.0}]]
    }
  }
  puts "flat: $corner $mode $clock_name registers without a rising clock arrival [dict size $unreached]\
    [lrange [dict keys $unreached] 0 2]"
}
close $table
puts "flat: done"
