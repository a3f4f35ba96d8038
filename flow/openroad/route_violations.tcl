# Detailed routing violation reports

# Nets named in a detailed router's violation report
# Supply nets and obstructions are left out: their shapes belong to the power grid and the slices. A violation
# whose sources cannot be read stops the stage.
proc violation_nets {report_file} {
  set nets [dict create]
  set count 0
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    if {[string match "violation type*" $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
          dict set nets $name 1
        } elseif {$source ne "obstruction:" && ![string match net:* $source] && ![string match inst:* $source]} {
          close $report
          error "route: unread violation source '$source' in $report_file"
        }
      }
    }
  }
  close $report
  return [list $count [dict keys $nets]]
}
