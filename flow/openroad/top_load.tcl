# Top libraries at both corners

source flow/settings/wcu_slice.tcl
set slice_build build/$design
source flow/settings/bowfin_wcu.tcl
set build build/$design
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# Read each corner's cells, SRAMs and slice view
# The SDC applies the slow corner's derates to both, which is the more pessimistic set for hold at the fast one.
define_corners ss ff
set slice_libs [dict create ss $::env(SLICE_LIB_SS) ff $::env(SLICE_LIB_FF)]
foreach corner {ss ff} {
  set grade_lists_only 1
  source $::env(GRADE_DIR)/$corner.tcl
  unset grade_lists_only
  foreach lib [concat $grade_liberty $grade_macro_liberty [dict get $slice_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}

read_db $database

# Read the constraints
# The port budgets count from the register whose clock arrival lies nearest the mean (at_mean_arrival), chosen when
# the SDC is read. A stage that times routed parasitics sets sdc_after_parasitics and calls read_constraints after
# read_spef, as sign-off reads them: read first, the post-route ECO of run F (record Edge channel run) chose its
# reference without wires and read hold at FF at +3.1 ps where sign-off, with a reference 26 ps before the mean at
# FF, read -8.7 ps on the ingress port registers.
proc read_constraints {} {
  global design
  read_sdc flow/constraints/$design.sdc
  if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) eq "func"} {
    read_sdc flow/constraints/${design}_func.sdc
  }
}
if {![info exists sdc_after_parasitics]} {
  read_constraints
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report both corners' slack
proc corner_slacks {stage} {
  set line "$stage:"
  foreach corner {ss ff} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    append line [format " %s setup %.1f ps hold %.1f ps," [string toupper $corner] $setup $hold]
  }
  append line [format " total negative slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $line
}

# A clock pin's latency at SS as sign-off's mean counts it: midway between the early and the late arrival of its
# rising edge. The late arrival alone (arrival_max_rise) reads about half the derates' spread later, so every group
# measured with it looked late against the mean (a trial of the clock stage: all port registers +50 ps).
proc clock_latency {pin_name} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk ss]} {
    return [get_property $pin arrival_max_rise]
  }
  return [sta::time_sta_ui [dict get $times clk ss]]
}

# The port registers: the registers whose data input, output or asynchronous reset or set is on a port's net,
# through its buffers
proc port_registers {} {
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set nets [list [$bterm getNet]]
    # Through the port buffers and repeaters
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
        foreach iterm [$net getITerms] {
          set master [[[$iterm getInst] getMaster] getName]
          set pin [[$iterm getMTerm] getName]
          if {[regexp {^(BUF|HB|INV)} $master]} {
            if {[$bterm getIoType] eq "INPUT" && $pin eq "A"} {
              lappend next [[$iterm getInst] findITerm Y]
            } elseif {[$bterm getIoType] eq "OUTPUT" && $pin eq "Y"} {
              lappend next [[$iterm getInst] findITerm A]
            }
          } elseif {$pin in {D Q QN RESETN SETN}} {
            dict set registers [[$iterm getInst] getName] 1
          }
        }
      }
      set nets [lmap iterm $next {$iterm getNet}]
    }
  }
  return [dict keys $registers]
}

# The clock pins of a clock's port registers with their arrival at SS
proc port_register_arrivals {clock} {
  set arrivals {}
  foreach name [port_registers] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq "" || [lsearch -exact [lmap c [get_property $pin clocks] {get_full_name $c}] $clock] < 0} continue
    lappend arrivals $name [clock_latency $name/CLK]
  }
  return $arrivals
}

# Report how far the port registers' clock pins lie from the mean register arrival at SS
# The limit is 5% of the period.
proc port_register_spread {stage clock} {
  set mean [mean_clock_arrival $clock ss]
  set limit [expr {0.05 * [get_property [get_clocks $clock] period]}]
  set count 0
  set over 0
  set worst 0.0
  set worst_pin ""
  set sum 0.0
  foreach {name arrival} [port_register_arrivals $clock] {
    set error [expr {$arrival - $mean}]
    set sum [expr {$sum + $error}]
    incr count
    if {abs($error) > $limit} {
      incr over
    }
    if {abs($error) > abs($worst)} {
      set worst $error
      set worst_pin $name
    }
  }
  puts [format "%s: %s port registers %d, %d over %.1f ps from the mean of %.1f ps, on average %+.1f ps, worst %+.1f ps at %s" \
    $stage $clock $count $over $limit $mean [expr {$count ? $sum / $count : 0.0}] $worst $worst_pin]
}

# Move the cells that repair left over a slice to the channel above or below it
# Repair places repeaters along a net's Steiner tree, also over a slice, and legalization took each one to the
# nearest free site, which was mostly in the column channels beside the slices. Their nets then ran out of
# vertical room in the channels' edge columns and turned on the blocked M6 over the slice, so each such cell goes
# to the nearer of the slice's north and south edges, where its net crosses the slice on M7.
proc move_off_slices {stage} {
  set block [ord::get_db_block]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wcu_slice"} {
      lappend slices [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach slice $slices {
      if {$x <= [$slice xMin] || $x >= [$slice xMax] || $y <= [$slice yMin] || $y >= [$slice yMax]} continue
      if {$y - [$slice yMin] < [$slice yMax] - $y} {
        set new_y [expr {[$slice yMin] - [$master getHeight]}]
      } else {
        set new_y [$slice yMax]
      }
      $inst setLocation [$box xMin] $new_y
      incr moved
      break
    }
  }
  puts "$stage: $moved cells moved off the slices"
}

# Move each delay cell that drives a signal to the middle of its loads
# Hold repair left 963 of its 5,208 delay cells 10 to 30 um from their loads in the sixth routed top's global
# route, and these weak cells then drove that wire with slews up to 160 ps at SS. Beside their loads they drive
# almost no wire, and the stronger driver ahead of them takes the distance.
proc move_delay_cells_to_loads {stage} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst} continue
      lassign [$load getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
    if {!$loads} continue
    set x [expr {$sum_x / $loads}]
    set y [expr {$sum_y / $loads}]
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) < 2 * [$block getDbUnitsPerMicron]} continue
    $inst setLocation $x $y
    incr moved
  }
  puts "$stage: $moved delay cells moved to their loads"
}
