# Test pins in the flow's timing

# Time the scan paths with the function
# The sign-off modes hold scan_en and test_mode by case analysis, which hides both nets from buffering and the
# shift paths from repair. Both are lifted here, and the static pins' own paths are left untimed. The clk chains'
# scan outputs pass an AND with scan_en (top_global_place.tcl): with scan_en held at 0 in function they are
# constant, which the sign-off modes show by case analysis, and in shift their clock has 10 ns. Paths to them are
# therefore left out of repair, which would otherwise take them at the function's 943 ps.
# OpenSTA parses the calling line of set_false_path as a list, so the ports go in through a variable.
proc time_scan_paths {} {
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  set_false_path -from $test_ports
  set held_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
  set_false_path -to $held_outputs
}
