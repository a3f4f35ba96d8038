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

# Route in detail, and route again where the router stops on a pin without an access point
# A second detailed_route on the routed top stopped in its first iteration on DRT-1231, a scan enable pin without
# an access point on a net that it had not touched (seventh routed top, and an earlier hold ECO). The net named in
# that error loses its wires too, and the routing runs again, up to attempts times; any other error stops it.
# The error's result names only its code, so the router's messages are read for the pin.
proc route_with_retry {tag attempts arguments} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return [expr {$attempt - 1}]
    }
    if {$attempt >= $attempts || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
      error "$tag: detailed routing stopped: $message"
    }
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "$tag: detailed routing stopped on $pin_name, whose instance is not in the database"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "$tag: attempt $attempt stopped on $pin_name without an access point; [$net getName] routed again"
  }
}
