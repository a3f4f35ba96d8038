# Port register clock taps

# Clock the input port registers ahead of the mean
# The input ports' minimum delay of 0 counts from the mean register arrival, and the ingress port registers,
# all behind clock gates, came 20 to 70 ps after it, so hold repair put two or three buffers on every input.
# Each port clock gate is moved to the ungated tree buffer within port_clock_reach that brings its registers
# nearest to port_clock_lead ahead of the mean late arrival of the top's registers.
set arrivals {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin ne ""} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Follow a gated net through its tree buffers to the registers
proc sink_registers {sinks} {
  set registers {}
  while {[llength $sinks]} {
    set sinks [lassign $sinks iterm]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend registers $iterm
    } elseif {[$inst findITerm Y] ne "NULL"} {
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} continue
      foreach next [$net getITerms] {
        if {[$next isInputSignal]} {
          lappend sinks $next
        }
      }
    }
  }
  return $registers
}
set taps [clock_taps]
set moved 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set port_gate 0
  foreach pattern $port_clock_gates {
    if {[string match $pattern [$gate getName]]} {
      set port_gate 1
    }
  }
  if {!$port_gate} continue

  # Measure the gate's own delay to its registers
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set late 0.0
  set count 0
  foreach iterm [sink_registers $sinks] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/CLK]
    if {$pin eq ""} continue
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {!$count} continue
  set gate_clock [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
  set branch [expr {$late / $count - $gate_clock}]
  set target [expr {$register_mean - $port_clock_lead - $branch}]
  if {$target >= $gate_clock} continue

  # Feed the gate from the tap that fits
  lassign [$gate getLocation] gate_x gate_y
  set tap [nearest_tap $taps $gate_x $gate_y $target $port_clock_reach]
  if {![llength $tap]} continue
  lassign $tap net arrival distance
  set buffer [odb::dbInst_create $block [$db findMaster $port_clock_buffer] [$gate getName]_clock_buffer]
  set feed [odb::dbNet_create $block [$gate getName]_clock]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $feed
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $feed
  $buffer setLocation $gate_x $gate_y
  $buffer setPlacementStatus PLACED
  incr moved
  puts [format "cts: %s from %s (%.1f ps, %.1f um away), gate target %.1f ps, was %.1f ps, branch %.1f ps" \
    [$gate getName] [$net getName] $arrival $distance $target $gate_clock $branch]
}
global_connect
puts [format "cts: %d port clock gates moved ahead, registers' mean late arrival %.1f ps" $moved $register_mean]
