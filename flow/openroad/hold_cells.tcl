# Delay cells at hold misses

# List the endpoints whose hold slack is under the limit, worst first
# The endpoints are read one by one: path objects from find_timing_paths were freed by the next slack query, which
# stopped the global-route session on a segmentation fault in sta::Path::vertex.
proc hold_endpoints {limit} {
  set listed {}
  foreach pin [sta::endpoints] {
    set hold [get_property $pin slack_min]
    if {$hold < $limit} {
      lappend listed [list $hold $pin]
    }
  }
  return [lmap entry [lsort -real -index 0 $listed] {lindex $entry 1}]
}

# The location of an endpoint's pin, in database units
# A delay cell goes beside the pin: at a staging SRAM's origin, 83 um from its enable pin, a trial top's hold
# step put an HB1xp67 that then drove the wire to the pin in 195 ps and missed setup by 14.1 ps at global route.
proc pin_location {inst pin} {
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  if {$iterm ne "NULL"} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return [$inst getLocation]
}

# The delay cell for an endpoint: a buffer at a macro's pin
# An HB1xp67 beside a staging SRAM's address pin drove it in 100.5 ps at SS after the post-route ECO (run E of the
# second ECO runs), over the 90 ps slew limit; macro_hold_cell, where it is set, serves an SRAM's or a slice's pins.
proc hold_cell_for {inst master} {
  global macro_hold_cell
  if {$inst ne "NULL" && [[$inst getMaster] isBlock] && [info exists macro_hold_cell]} {
    return [lindex [get_lib_cells $macro_hold_cell] 0]
  }
  return $master
}

# Each endpoint under zero, and each endpoint in the list of further pins, gets up to max_cells delay cells in
# series beside its pin, until its hold slack reaches the margin or its setup slack would fall under the setup
# margin. An output port is delayed beside the cell that drives it. The new cells and nets are named PREFIX_N and
# PREFIX_net_N. Returns the number of cells, the number of endpoints and the endpoints left under zero.
# The endpoints are kept by name and looked up again before each cell, each cell must then drive the pin that it
# was inserted for, and clock pins are left out: in the post-route ECO of the record Write credit route, 208 of 331
# delay cells went into registers' clock pins that the timer's endpoint list had named.
proc add_hold_cells {margin cell_name max_cells prefix {further {}}} {
  global setup_margin
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set default_master [lindex [get_lib_cells $cell_name] 0]
  set inserted 0
  set left {}
  set names {}
  foreach pin [concat [hold_endpoints 0] $further] {
    set name [get_full_name $pin]
    if {$name ni $names && ![clock_pin $pin]} {
      lappend names $name
    }
  }
  foreach pin_name $names {
    set pin [endpoint_by_name $pin_name]
    if {[$pin is_top_level_port]} {
      set bterm [$block findBTerm $pin_name]
      set driver [expr {$bterm eq "NULL" ? "NULL" : [[$bterm getNet] getFirstOutput]}]
      if {$driver eq "NULL"} {
        lappend left $pin_name
        continue
      }
      set inst [$driver getInst]
      lassign [$inst getLocation] x y
      set master $default_master
    } else {
      set inst [sta::sta_to_db_inst [$pin instance]]
      lassign [pin_location $inst $pin] x y
      set master [hold_cell_for $inst $default_master]
    }
    set count 0
    while {$count < $max_cells} {
      set pin [endpoint_by_name $pin_name]
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold >= $margin} break
      if {$setup < $setup_margin + $margin - $hold} break
      set cell [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted]]
      set driven {}
      foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
        lappend driven [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      }
      foreach bterm [[[$cell findITerm Y] getNet] getBTerms] {
        lappend driven [$bterm getName]
      }
      if {$pin_name ni $driven} {
        error "hold cells: [$cell getName] was inserted for $pin_name but drives $driven"
      }
      incr inserted
      incr count
    }
    if {[get_property [endpoint_by_name $pin_name] slack_min] < 0} {
      lappend left $pin_name
    }
  }
  return [list $inserted [llength $names] $left]
}

# Whether a pin carries a clock, such as a register's clock pin, which a delay cell must not delay as a hold
# endpoint: the timer's endpoint list can name one, with the hold slack of the paths that it launches
proc clock_pin {pin} {
  return [expr {![$pin is_top_level_port] && ([get_property $pin is_clock] || [get_property $pin is_register_clock])}]
}

# The timer's pin or top-level port of a full name, looked up anew; an error when there is none
proc endpoint_by_name {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  if {$pin eq ""} {
    set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    if {$port eq ""} {
      set port [get_ports -quiet $name]
    }
    if {[llength $port] == 1} {
      set pin [sta::get_port_pin $port]
    }
  }
  if {[llength $pin] != 1 || [get_full_name $pin] ne $name} {
    error "hold cells: no single pin or port named $name"
  }
  return $pin
}

# Legalize the instances that are not in the list of placed names, with the others held in place
proc legalize_new {placed} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# List the hold misses as {pin hold setup}, in ps, on the parasitics loaded now
proc hold_misses {} {
  set misses {}
  foreach pin [hold_endpoints 0] {
    lappend misses [list [get_full_name $pin] [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  return $misses
}

# Delay each listed miss by what it lacks, measured on the parasitics loaded now
# Each miss {pin hold setup} came from other parasitics: its pin takes delay cells until its hold slack here has
# risen by the margin less that hold, while its setup slack here falls by less than that setup less the setup
# margin. Returns the number of cells and the misses that kept some of their lack.
proc add_hold_cells_by_need {misses margin cell_name max_cells prefix} {
  global setup_margin
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set default_master [lindex [get_lib_cells $cell_name] 0]
  set inserted 0
  set short {}
  foreach miss $misses {
    lassign $miss pin_name hold setup
    set pin [get_pins -quiet $pin_name]
    set port 0
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
      set port 1
    }
    if {$pin eq ""} {
      error "hold cells: no pin or port $pin_name"
    }
    if {$port} {
      set driver [[[$block findBTerm $pin_name] getNet] getFirstOutput]
      set inst [$driver getInst]
    } else {
      set inst [sta::sta_to_db_inst [$pin instance]]
    }
    if {$port} {
      lassign [$inst getLocation] x y
      set master $default_master
    } else {
      lassign [pin_location $inst $pin] x y
      set master [hold_cell_for $inst $default_master]
    }
    set need [expr {$margin - $hold}]
    set room [expr {$setup - $setup_margin}]
    set hold0 [get_property $pin slack_min]
    set setup0 [get_property $pin slack_max]
    set step 0.0
    for {set count 0} {$count < $max_cells} {incr count} {
      set gained [expr {[get_property $pin slack_min] - $hold0}]
      set lost [expr {$setup0 - [get_property $pin slack_max]}]
      if {$gained >= $need || $lost + $step > $room} break
      insert_buffer -buffer_cell $master -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted
      set step [expr {$setup0 - [get_property $pin slack_max] - $lost}]
      incr inserted
    }
    if {[get_property $pin slack_min] - $hold0 < $need} {
      lappend short $pin_name
    }
  }
  return [list $inserted $short]
}
