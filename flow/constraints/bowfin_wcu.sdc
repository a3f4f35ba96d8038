# Bowfin-WCU top constraints (ps, fF)

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : "SS"}]
set grade [dict get {SS ss WC ss FF ff BC ff TT tt TC tt} [string toupper $corner]]

proc inputs {pattern} {
  return [get_ports -quiet -filter "direction == input" $pattern]
}

proc outputs {pattern} {
  return [get_ports -quiet -filter "direction == output" $pattern]
}

# Core clock
set period [dict get {func 943 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test controls
# Both are static pins held for the whole mode: 0 in use, 1 while the chains shift.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Drive and load at the boundary
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ring_clk}} {
    lappend data_inputs $port
  }
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Weight ingress
set_input_delay {*}$core -max 330 [inputs wt_*]
set_input_delay {*}$core -min 0 [inputs wt_*]

# Mask port
set_input_delay {*}$core -max 380 [inputs mask_*]
set_input_delay {*}$core -min 0 [inputs mask_*]

# Fetch request and return
# The request inputs come from the same operand fetch as the return, so they get the mask port's budget.
set_input_delay {*}$core -max 380 [inputs fetch_*]
set_input_delay {*}$core -min 0 [inputs fetch_*]
set_output_delay {*}$core -max 425 [outputs fetch_*]
set_output_delay {*}$core -min 0 [outputs fetch_*]

# Ready outputs of ingress and mask
# Each goes to the sender's valid logic like the fetch return, so it gets the fetch budget.
set_output_delay {*}$core -max 425 [get_ports {wt_ready mask_ready}]
set_output_delay {*}$core -min 0 [get_ports {wt_ready mask_ready}]

# Register ring
set_input_delay {*}$ring -max 5000 [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_* ring_rst_n}]
set_output_delay {*}$ring -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan ports
# Chains 0 to 4 shift on clk and chain 5 on ring_clk; 60% of the period outside, as at the slice boundary.
set core_scan [expr {round(0.6 * $period)}]
set core_scan_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core -max $core_scan $core_scan_ports
set_input_delay {*}$core -min 0 $core_scan_ports
set core_scan_ports [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core -max $core_scan $core_scan_ports
set_output_delay {*}$core -min 0 $core_scan_ports
set_input_delay {*}$ring -max 6000 [get_ports {scan_in[5]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$ring -max 6000 [get_ports {scan_out[5]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[5]}]

# Core reset
# rst_n is asynchronous: it clears the core reset synchronizer, forces the ready outputs low at once and feeds the first
# stage of both crossing reset synchronizers.
# Bound it to one core period and drop its hold check.
set_max_delay -ignore_clock_latency 943 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Ring crossing
# The toggle handshake carries held data, so every path between the clocks must settle within one core period,
# ahead of the toggle's two synchronizer stages; hold does not apply between asynchronous clocks.
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 943 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Ring reset into the core
# ring_rst_n reaches the core only through the crossing reset synchronizer, so it is bounded by its ring budget
# plus one core period in place of the core-period bound above.
set_max_delay -ignore_clock_latency 5943 -from [get_ports ring_rst_n] -to [get_clocks clk]

# Grade derates and transition caps
source build/grade/$grade.tcl
