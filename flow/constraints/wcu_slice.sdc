# Compaction slice constraints (ps, fF)

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : "SS"}]
set grade [dict get {SS ss WC ss FF ff BC ff TT tt TC tt} [string toupper $corner]]

# Core clock
set period [dict get {func 943 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# Both are static pins that the top holds for the whole mode: 0 in use, 1 while the chain shifts.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Drive and load at the boundary
# A timing view gets no driving cell: write_timing_model would count it into every arc, and the top drives the pins itself.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival
# Every port is registered on both sides, so 60% of the period outside leaves the top's wire across the spine room.
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend inputs $port
  }
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {round(0.6 * $period)}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Grade derates and transition caps
source build/grade/$grade.tcl
