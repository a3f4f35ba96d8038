# Check the placed top's constraints with rst_n's path delay bound taken away
# The ring reset synchronizer's first stage is then truly unconstrained, which check_constraints must report.
set database $::env(CHECK_DATABASE)
source flow/openroad/top_load.tcl
source flow/openroad/check_constraints.tcl
set_case_analysis 0 [get_ports {scan_en test_mode}]
unset_path_exceptions -from [get_ports rst_n]
check_constraints constraints $::env(CHECK_REPORT)
