# Read a detailed router's violation report with the top routing stage's reader
# Usage: tclsh tests/checks/route_violations.tcl REPORT
source flow/openroad/route_violations.tcl
lassign [violation_nets [lindex $argv 0]] count nets
puts "route violations: $count violations on [llength $nets] nets"
