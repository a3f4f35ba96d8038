# Parasitic extraction

# Give the cut layers the kit's via resistance
# The extractor takes via resistance from the technology, which has none, so the kit's figures from its layer RC
# script (in kilohms there) are set on each cut layer first.
set rc_script [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
while {[gets $rc_script line] >= 0} {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {1000.0 * $kilohms}]
  }
}
close $rc_script

# Extract with the kit's rules
# The kit has one set of rules, so one SPEF serves every corner.
proc extract_wires {spef corners} {
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
