# Constraint check of a placed netlist

# Run check_setup and stop on any problem that it lists
# An endpoint whose only startpoint is an asynchronous input has no clocked arrival, so check_setup lists it as
# unconstrained although the SDC bounds it by set_max_delay: at the top, the ring reset synchronizer's first stage,
# which samples rst_n at a ring_clk edge. Such an endpoint passes when a path delay check reaches it; any other
# endpoint or line in the report stops the stage.
proc check_constraints {stage report_file} {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report_file
  set report [open $report_file]
  set problems 0
  set listing 0
  while {[gets $report line] >= 0} {
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> pin_name]} {
      sta::redirect_string_begin
      report_checks -to [get_pins $pin_name] -path_delay max -format full -digits 1
      set checked [sta::redirect_string_end]
      if {[regexp {\n\s*[-0-9.]+\s+[-0-9.]+\s+max_delay\n} $checked]} {
        puts "$stage: $pin_name is bounded only by a path delay from an asynchronous input"
      } else {
        puts "$stage: unconstrained endpoint $pin_name"
        incr problems
      }
    } else {
      puts "$stage: check_setup: $line"
      set listing 0
      incr problems
    }
  }
  close $report
  if {$problems} {
    error "$stage: check_setup found $problems problems, see $report_file"
  }
}
