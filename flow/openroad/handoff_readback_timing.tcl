# Read back a level's netlist with its parasitics and one mode's constraints

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)/$level
set work $::env(HANDOFF_DIR)/work/$level
set_cmd_units -time ps

# Link the netlist at SS, the slices by their hand-off views
set grade_lists_only 1
source $::env(GRADE_DIR)/ss.tcl
unset grade_lists_only
foreach library [concat $grade_liberty $grade_macro_liberty] {
  read_liberty $library
}
if {$level eq "bowfin_wcu"} {
  read_liberty $::env(HANDOFF_DIR)/wcu_slice/wcu_slice_ss.lib
}
read_verilog $out/$level.v
link_design $level

# Read the parasitics, the constraints and the grade set-up after them
read_spef $out/$level.spef
report_parasitic_annotation -report_unannotated > $work/annotation_$mode.rpt
read_sdc $out/${level}_$mode.sdc
source $out/grade/ss.tcl

# Open the clock gates that test_mode holds open
# sta passes no rising edge through an ICG whose SE is held at 1, which leaves the shift mode's gated registers
# untimed. Holding SE at 0 and dropping the ENA check gives the open gate its arcs back.
set opened {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set enable [get_pins [get_full_name $gate]/SE]
  if {[sta::pin_sim_logic_value $enable] eq "1"} {
    lappend opened $gate
  }
}
if {[llength $opened]} {
  set_case_analysis 0 [lmap gate $opened {get_pins [get_full_name $gate]/SE}]
  set_disable_timing -from CLK -to ENA $opened
}
set listing [open $work/opened_gates_$mode.txt w]
foreach gate $opened {
  puts $listing [get_full_name $gate]/SE
}
close $listing

# Check the constraints
# An endpoint whose only startpoint is an asynchronous input has no clocked arrival, so check_setup lists it as
# unconstrained although the SDC bounds it by set_max_delay (the ring reset synchronizer's first stage, which
# samples rst_n at a ring_clk edge). Such an endpoint is left out of the report when a path delay check reaches it.
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks > $work/check_setup_${mode}_all.rpt
set raw [open $work/check_setup_${mode}_all.rpt]
set report [open $work/check_setup_$mode.rpt w]
set listed 0
while {[gets $raw line] >= 0} {
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
    set listed 1
    continue
  } elseif {$listed && [regexp {^\s+(\S+)$} $line -> pin_name]} {
    sta::redirect_string_begin
    report_checks -to [get_pins $pin_name] -path_delay max -format full -digits 1
    set checked [sta::redirect_string_end]
    if {[regexp {\n\s*[-0-9.]+\s+[-0-9.]+\s+max_delay\n} $checked]} {
      puts "readback: $pin_name is bounded only by a path delay from an asynchronous input"
    } else {
      puts $report "unconstrained endpoint $pin_name"
    }
    continue
  }
  set listed 0
  puts $report $line
}
close $raw
close $report
puts [format "readback: %s %s at SS: %d clocks, %d clock gates held open by SE, setup %.1f ps, hold %.1f ps" $level $mode \
  [llength [all_clocks]] [llength $opened] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "readback: done"
