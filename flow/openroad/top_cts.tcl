# Top clock tree and timing repair
set database build/bowfin_wcu/3_place.odb
source flow/openroad/top_load.tcl
source flow/openroad/rc.tcl

# Time the scan paths with the function
# As at placement, the static pins' own paths are left untimed and the shift paths are repaired for hold.
source flow/openroad/top_test_timing.tcl
time_scan_paths

# Split the wide clock gates by region
# Each ingress gate fed over 2,000 registers spread across the die from one place, so its subtree reached its
# flops up to 450 ps after the small gates' flops, and hold repair then buffered every input port. Each gate is
# cloned until no copy drives more than clock_gate_sinks registers or registers spread wider than clock_gate_span,
# by halving the longer side of its registers' bounding box at the median, and each copy stands at the middle of its
# registers.
proc split_sinks {sinks limit} {
  global clock_gate_span
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {double(max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])) / $dbu}]
  if {[llength $sinks] < 2 || ([llength $sinks] <= $limit && $span <= $clock_gate_span)} {
    return [list $sinks]
  }
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $index] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low {}
  set high {}
  foreach pair [lrange $keyed 0 [expr {$half - 1}]] {
    lappend low [lindex $pair 1]
  }
  foreach pair [lrange $keyed $half end] {
    lappend high [lindex $pair 1]
  }
  return [concat [split_sinks $low $limit] [split_sinks $high $limit]]
}
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [split_sinks $sinks $clock_gate_sinks]
  if {[llength $groups] < 2} continue
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set driver $gate
    } else {
      set driver [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$index]
      foreach pin {CLK ENA SE} {
        [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated_net getName]_$index]
      [$driver findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    set x 0
    set y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $driver setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $driver setPlacementStatus PLACED
    incr index
  }
  puts "cts: [$gate getName] split into [llength $groups] gates for [llength $sinks] registers"
}
global_connect
detailed_placement
puts "cts: $clones clock gate copies"

# Take the SRAM and slice clock pins off the clock net
# The tree builder would put them on a macro tree with the clock gates; the SRAMs go on the register tree and the
# slices on taps of their own once the tree stands.
set sram_clocks {}
set slice_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm
    $iterm disconnect
  } elseif {$master eq "wcu_slice"} {
    set iterm [$inst findITerm clk]
    lappend slice_clocks $iterm $inst
    $iterm disconnect
  }
}

# Build the trees from buffers of x2 drive and up
clock_tree_synthesis -buf_list $grade_clock_buffers -sink_clustering_enable \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -macro_clustering_max_diameter $cts_gate_cluster_diameter -macro_clustering_size $cts_gate_cluster_size \
  -repair_clock_nets

# Split the leaf nets that spread too far
# The tree builder divides a gate's registers into equal parts of its bounding box, so the fetch output registers,
# strung along the channels, got leaf nets up to 76 by 91 um, and their clock pins reached 60 to 97 ps of slew in
# the routed top against the 60 ps limit. Each leaf net whose registers spread wider than clock_leaf_span is halved
# at the median of its longer side until no part does, and each part gets a copy of the leaf buffer at its centre,
# fed from the same net, so that no register gains a level.
set clock_leaf_span 30.0
proc span_groups {sinks span} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {double([lindex $xs end] - [lindex $xs 0]) / $dbu}]
  set height [expr {double([lindex $ys end] - [lindex $ys 0]) / $dbu}]
  if {[llength $sinks] < 2 || max($width, $height) <= $span} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $index] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low [lmap pair [lrange $keyed 0 [expr {$half - 1}]] {lindex $pair 1}]
  set high [lmap pair [lrange $keyed $half end] {lindex $pair 1}]
  return [concat [span_groups $low $span] [span_groups $high $span]]
}
# A copy loads the net above: a gate's two-level tree whose root took 20 copies reached 116 fF and 85 ps of slew,
# so the net above keeps at most clock_leaf_parent_fanout loads, and the widest leaves are split first.
set clock_leaf_parent_fanout 20
set leaf_copies 0
set split_leaves 0
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {[[$buffer getMaster] getName] ni $grade_clock_buffers} continue
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[$iterm getInst] eq $buffer} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getName] in $grade_clock_buffers || [string match ICG* [$master getName]] || [$master isBlock]} {
      set leaf 0
      break
    }
    lappend sinks $iterm
  }
  if {!$leaf || [llength $sinks] < 2} continue
  set groups [span_groups $sinks $clock_leaf_span]
  if {[llength $groups] < 2} continue
  lappend leaves [list [llength $groups] $net $buffer $groups]
}
foreach entry [lsort -integer -decreasing -index 0 $leaves] {
  lassign $entry parts net buffer groups
  set input [[$buffer findITerm A] getNet]
  set loads 0
  foreach iterm [$input getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  if {$loads + [llength $groups] - 1 > $clock_leaf_parent_fanout} continue
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $buffer
    } else {
      set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_part$index]
      [$copy findITerm A] connect $input
      set part [odb::dbNet_create $block [$net getName]_part$index]
      $part setSigType CLOCK
      [$copy findITerm Y] connect $part
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $part
      }
      incr leaf_copies
    }
    set x 0
    set y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr index
  }
  incr split_leaves
}
global_connect
detailed_placement
puts "cts: $split_leaves leaf nets wider than $clock_leaf_span um split, $leaf_copies leaf buffer copies"

# Repeat the clock nets that reach too far
# In the third routed top the register tree's upper nets reached sinks up to 135 um from their buffer (a level-3
# net along the spine with five leaf buffers and a port register), and the pins at their far ends read 150 to
# 216 ps of slew at SS after the tree against the 60 ps clock limit; the tree builder's own repair treats only the
# wire from the clock port. On each clock net, the sinks farther than clock_net_reach from the driver are halved
# into groups of at most clock_leaf_span, and each group gets a repeater of the driver's kind (a BUFx16f behind a
# port or a gate), placed clock_net_reach along the way from the driver to the group's centre. A repeater whose
# sinks still lie too far is repeated in turn. The balancing steps below measure the tree with its repeaters.
set clock_net_reach 45.0
set clock_repeaters 0
proc pin_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# The site of a clock repeater: part of the way from (x0, y0) to the sinks' centre (cx, cy), in database units
# A site on a slice or SRAM moves out of it. The legalizer had moved such a repeater back to the near edge, where its
# own net crossed the slice to two leaf buffers: in run E of the second ECO runs a BUFx24 in the spine drove 85.6 um
# of M7 into the south port band and read 90.6 ps of slew at SS against 90 ps. Placed at the far side instead (run F
# of the record Edge channel run), the crossing stayed on the driver's net with its other loads. So a repeater goes
# just outside the near edge, on the way from its driver, unless its driver stands within clock_near_edge um of that
# edge; then it goes just past the far edge. A crossing then runs from a repeater at the near edge to one repeater at
# the far edge, as the clock nets are repeated in turn. Past the far edge a repeater stands straight across from its
# driver, so that the repeaters of several groups share one crossing: toward their groups' centres, a spine BUFx24
# drove two repeaters 50 um apart beyond the south-east slice (98.8 and 108.4 ps of slew at SS on placement
# estimates in the clock tree stage of the record Write credit run, 61.5 and 61.4 ps straight across).
set clock_near_edge 5.0
proc repeater_site {x0 y0 cx cy part master} {
  global macro_halo clock_near_edge
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($macro_halo * $dbu)}]
  set x [expr {int($x0 + $part * ($cx - $x0))}]
  set y [expr {int($y0 + $part * ($cy - $y0))}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
    if {$cx > [$box xMin] && $cx < [$box xMax] && $cy > [$box yMin] && $cy < [$box yMax]} {
      break
    }
    # The segment from the site back to the driver leaves the box where the way in enters it
    set ex [expr {double($x0 - $x)}]
    set ey [expr {double($y0 - $y)}]
    set sx [expr {$ex > 0 ? ([$box xMax] - $x) / $ex : ($ex < 0 ? ([$box xMin] - $x) / $ex : 1e9)}]
    set sy [expr {$ey > 0 ? ([$box yMax] - $y) / $ey : ($ey < 0 ? ([$box yMin] - $y) / $ey : 1e9)}]
    set entry_x [expr {$x + min($sx, $sy) * $ex}]
    set entry_y [expr {$y + min($sx, $sy) * $ey}]
    if {abs($entry_x - $x0) + abs($entry_y - $y0) > $clock_near_edge * $dbu} {
      if {$sx < $sy} {
        set y [expr {int($entry_y)}]
        set x [expr {$ex > 0 ? [$box xMax] + $halo : [$box xMin] - $halo - [$master getWidth]}]
      } else {
        set x [expr {int($entry_x)}]
        set y [expr {$ey > 0 ? [$box yMax] + $halo : [$box yMin] - $halo - [$master getHeight]}]
      }
      break
    }
    # The segment from the site to the centre leaves the box on the side that it reaches first
    set dx [expr {double($cx - $x)}]
    set dy [expr {double($cy - $y)}]
    set tx [expr {$dx > 0 ? ([$box xMax] - $x) / $dx : ($dx < 0 ? ([$box xMin] - $x) / $dx : 1e9)}]
    set ty [expr {$dy > 0 ? ([$box yMax] - $y) / $dy : ($dy < 0 ? ([$box yMin] - $y) / $dy : 1e9)}]
    if {$tx < $ty} {
      set y [expr {min(max(int($y0), [$box yMin]), [$box yMax])}]
      set x [expr {$dx > 0 ? [$box xMax] + $halo : [$box xMin] - $halo - [$master getWidth]}]
    } else {
      set x [expr {min(max(int($x0), [$box xMin]), [$box xMax])}]
      set y [expr {$dy > 0 ? [$box yMax] + $halo : [$box yMin] - $halo - [$master getHeight]}]
    }
    break
  }
  return [list $x $y]
}
proc repeat_clock_net {net depth} {
  global clock_net_reach clock_leaf_span grade_clock_buffers clock_repeaters
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set master [[$driver getInst] getMaster]
    if {[$master getName] in $grade_clock_buffers} {
      set kind $master
    } elseif {[string match ICG* [$master getName]]} {
      set kind [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    } else {
      return
    }
    lassign [pin_centre $driver] x0 y0
    set name [$driver getInst]
    set name [$name getName]
  } elseif {[llength [$net getBTerms]] == 1} {
    set bterm [lindex [$net getBTerms] 0]
    if {[$bterm getIoType] ne "INPUT"} {
      return
    }
    set kind [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    lassign [pin_centre [lindex [$bterm getBPins] 0]] x0 y0
    set name [$bterm getName]
  } else {
    return
  }
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [pin_centre $iterm] x y
    if {double(abs($x - $x0) + abs($y - $y0)) / $dbu > $clock_net_reach} {
      lappend far $iterm
    }
  }
  if {$far eq "" || $depth >= 6} {
    return
  }
  foreach group [span_groups $far $clock_leaf_span] {
    set cx 0
    set cy 0
    foreach iterm $group {
      lassign [pin_centre $iterm] x y
      incr cx $x
      incr cy $y
    }
    set cx [expr {$cx / [llength $group]}]
    set cy [expr {$cy / [llength $group]}]
    set distance [expr {double(abs($cx - $x0) + abs($cy - $y0)) / $dbu}]
    set part [expr {min(1.0, $clock_net_reach / max($distance, 1e-3))}]
    incr clock_repeaters
    set cell_name [regsub -all {[^A-Za-z0-9_]} $name _]_repeat$clock_repeaters
    set repeater [odb::dbInst_create $block $kind $cell_name]
    set repeated [odb::dbNet_create $block clknet_repeat$clock_repeaters]
    $repeated setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeated
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $repeated
    }
    lassign [repeater_site $x0 $y0 $cx $cy $part [$repeater getMaster]] x y
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    repeat_clock_net $repeated [expr {$depth + 1}]
  }
}
proc repeat_clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" || [$net getName] in {clk ring_clk} || [string match clknet_* [$net getName]] ||
        [string match delaynet_* [$net getName]]} {
      lappend nets $net
    }
  }
  foreach net $nets {
    repeat_clock_net $net 0
  }
}
repeat_clock_nets
global_connect
detailed_placement
puts "cts: $clock_repeaters clock repeaters on nets that reach farther than $clock_net_reach um"

# Find whether a clock pin sits behind a clock gate
proc gated {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    set iterm [[$driver getInst] findITerm A]
    if {$iterm eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Time against the built tree
# Reading the constraints again moves the port budgets to the registers' mean clock arrival.
set clock_tree_built 1
read_sdc flow/constraints/$design.sdc
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) eq "func"} {
  read_sdc flow/constraints/${design}_func.sdc
}
time_scan_paths
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/openroad/top_clock_taps.tcl

# Delay the clock gates that run early
# The tree builder balances each gate's subtree but not the gates against one another: in the routed top the
# fetch output gate's copies clocked their registers 40 to 75 ps before the mean register arrival, which broke the
# port skew limit and hold from those registers into the mask FIFO's scan inputs. Each gate whose registers' mean
# arrival at SS lies more than clock_gate_early ps before the mean clock arrival that the port budgets and the port
# skew limit count from (mean_clock_arrival, which counts the slices too) gets one more clock buffer at its clock
# input, round by round. A BUFx4 there adds about 30 ps, so the threshold is half of that. The tree's buffers are
# legalized first: before that, two fetch gates read 15 ps nearer the mean than after. The groups are balanced before
# the SRAM and slice taps are chosen: in the fifth routed top this step came after them and moved the mean register
# arrival from 518.7 to 495.6 ps, so the slices' clock pins, set for the first, came 35 ps late.
set clock_gate_early 15.0
proc gate_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    # Dummy loads of the tree drive no net
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [$inst getName]/CLK
      }
    }
  }
  return $registers
}
set gate_buffer [lindex [get_lib_cells BUFx4_ASAP7_75t_L] 0]
set gate_delays 0
# The ungated registers are grouped by their leaf buffer: in the fourth routed top the register tree's leaves
# clocked at about 360 ps against a mean of 477 ps, behind the gates' subtrees that the repeaters above had made
# later, and a path from an ingress port register into the shadow buffer count missed setup by 29.9 ps on that skew.
# A leaf buffer that drives registers alone (no slice or SRAM tap) is delayed at its input like a gate.
proc leaf_groups {} {
  global grade_clock_buffers
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $grade_clock_buffers} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [gated [$inst findITerm A]]} continue
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set registers {}
        break
      }
      lappend registers [[$iterm getInst] getName]/CLK
    }
    if {![llength $registers]} continue
    set pin [get_pins -quiet [$inst getName]/Y]
    if {$pin eq "" || "clk" ni [lmap clock [get_property $pin clocks] {get_full_name $clock}]} continue
    lappend groups $inst A $registers
  }
  return $groups
}
# A group that runs late loses the nearest delay buffer above it: the tree builder balances the gates' subtrees with
# chains of delay buffers on the way to each gate, and the repeaters above then came on top of them (a fetch output
# gate copy of the first trial of this step sat behind three such buffers and two repeaters, 98 ps late at its port
# registers). Only a delay buffer with no slice or SRAM tap below it goes, so that those pins keep their targets; its
# loads move to its input net. Groups that come out early are delayed in the next round.
# A clock repeater (named after its driver, with _repeat and a number) is no delay buffer, though it carries a delay
# buffer's name: in run F of the record Edge channel run this step took out the repeater that drove the fetch output
# gates' leaf buffers in the south port band from beyond the south-east slice, and their loads went back on a BUFx24
# in the spine, which then drove 349 um of wire, across the slice, in 145.8 ps at SS.
set clock_gate_late 25.0
proc feeds_tap {inst} {
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set sink [$iterm getInst]
      set master [$sink getMaster]
      if {[$master isBlock] || [string match *_clock_buffer [$sink getName]] || [string match *_clock_delay* [$sink getName]]} {
        return 1
      }
      if {[string match BUF* [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend nets [[$sink findITerm Y] getNet]
      }
    }
  }
  return 0
}
# A delay buffer that drives a clock repeater stays as well: taken out, it hands the repeater to its input net. In a
# clock tree stage trial on run F's placement, delaybuf_30_clk went so, and the spine's BUFx24 came to drive both
# south port band repeaters across the south-east slice besides its twelve other loads.
proc drives_repeater {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [regexp {_repeat[0-9]+$} [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}
proc upstream_delay_buffer {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {([string match delaybuf_* [$inst getName]] || [regexp {_delay[0-9]+$} [$inst getName]]) && \
      ![regexp {_repeat[0-9]+$} [$inst getName]] && ![drives_repeater $inst] && ![feeds_tap $inst]} {
      return $inst
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return NULL
    }
  }
  return NULL
}
proc remove_buffer {inst} {
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  if {![llength [$output getBTerms]]} {
    odb::dbNet_destroy $output
  }
}
set removed_delays 0
for {set round 0} {$round < 6} {incr round} {
  set means {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set registers [gate_registers $gate]
    if {![llength $registers]} continue
    lappend means $gate CLK $registers
  }
  lappend means {*}[leaf_groups]
  # The port registers' mean, fixed at the first round so that the delays do not chase it: port skew counts from the
  # mean of all registers, and the port registers, in the bands along the die's edges, came 24 to 75 ps after it
  # (ingress +54.8 ps on average) in a trial of this step aimed at the mean of all registers, so the other groups
  # are brought up to them.
  if {$round == 0} {
    set sum 0.0
    set count 0
    foreach {name arrival} [port_register_arrivals clk] {
      set sum [expr {$sum + $arrival}]
      incr count
    }
    set target [expr {$sum / $count}]
    puts [format "cts: port registers' mean clock arrival %.1f ps, all registers' %.1f ps" $target [mean_clock_arrival clk ss]]
  }
  set early {}
  set late {}
  set retap {}
  foreach {inst pin_name registers} $means {
    set sum 0.0
    foreach name $registers {
      set sum [expr {$sum + [clock_latency $name]}]
    }
    set mean [expr {$sum / [llength $registers]}]
    if {$target - $mean > $clock_gate_early} {
      lappend early $inst $pin_name
      puts [format "cts: round %d: %s registers at %.1f ps against a mean of %.1f ps" $round [$inst getName] \
        $mean $target]
    } elseif {$mean - $target > $clock_gate_late} {
      set buffer [upstream_delay_buffer [$inst findITerm $pin_name]]
      if {$buffer ne "NULL" && [lsearch -exact $late $buffer] < 0} {
        lappend late $buffer
        puts [format "cts: round %d: %s registers at %.1f ps against a mean of %.1f ps, %s taken out" $round \
          [$inst getName] $mean $target [$buffer getName]]
      } elseif {$buffer eq "NULL"} {
        lappend retap $inst $pin_name [expr {$mean - $target}]
      }
    }
  }
  # A late group with no delay buffer to lose above it takes its clock from a nearer and earlier tap, chosen as
  # the slices' taps are (first trial of this step: the core reset synchronizers by the clock port sat behind three
  # repeaters at the end of the register tree, 160 ps late, and the ready outputs that they gate missed setup by
  # 37.4 ps). The input's own tree keeps its other loads.
  set moved 0
  set moves {}
  if {[llength $retap]} {
    set taps [clock_taps]
    foreach {inst pin_name lateness} $retap {
      set iterm [$inst findITerm $pin_name]
      set own [expr {[$inst findITerm Y] ne "NULL" ? [[$inst findITerm Y] getNet] : "NULL"}]
      set pin [get_pins [$inst getName]/$pin_name]
      set wanted [expr {[clock_latency [$inst getName]/$pin_name] - $lateness + $slice_clock_buffer_ps}]
      lassign [pin_centre $iterm] x y
      set choices [lsearch -all -inline -not -index 3 $taps $own]
      lassign [nearest_tap $choices $x $y $wanted $clock_tap_reach] net arrival distance
      if {$net eq [$iterm getNet] || $arrival + $slice_clock_wire_ps * $distance >= [clock_latency [$inst getName]/$pin_name]} {
        continue
      }
      lappend moves $iterm $net
      incr moved
      puts [format "cts: round %d: %s %.1f ps late, clock from %s (%.1f ps, %.1f um away)" $round [$inst getName] \
        $lateness [$net getName] $arrival $distance]
    }
  }
  if {![llength $early] && ![llength $late] && !$moved} break
  foreach {inst pin_name} $early {
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $gate_buffer -load_pins [list [get_pins [$inst getName]/$pin_name]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name [$inst getName]_delay$round -net_name [$inst getName]_delay_net$round
    incr gate_delays
  }
  # The resizer's edits above come first: insert_buffer stopped on inconsistent parasitics (EST-0104) once a net
  # that it edited had taken new loads in the database. A buffer taken out hands its loads, moved ones too, to its
  # input net.
  foreach {iterm net} $moves {
    $iterm disconnect
    $iterm connect $net
  }
  foreach buffer $late {
    remove_buffer $buffer
    incr removed_delays
  }
  estimate_parasitics -placement
}
# The SRAM and slice taps aim at the same arrival. The slices' registers outnumber the top's and the mean of all
# registers counts them, so a target taken from that mean pulled the slices early and the mean down with them (a
# trial of this step: slices' registers about 480 ps, the top's 556 ps, mean 512 ps, every port register late).
set clock_group_target $target
puts "cts: $removed_delays delay buffers taken out above late clock gates and leaf buffers"
puts "cts: $gate_delays clock buffers ahead of early clock gates and leaf buffers"
port_register_spread "cts: tree" clk

# Bring each late port register to an earlier tap
# The core reset synchronizer's stage register, a port register of rst_n through its asynchronous reset, sat on a
# leaf near the end of the register tree: 50.4 ps after the mean at SS in the seventh routed top against the 47.2 ps
# limit, and 43.5 ps at placement in a trial top, while its leaf's group as a whole stayed within tolerance. Each
# port register more than port_register_late ps after the port registers' mean takes its clock from the tap that
# brings it nearest to that mean. The taps' estimate counts a buffer by the pin, which a register on the tap's net
# does not have, so the target is raised by that buffer's delay.
set port_register_late 25.0
set late_registers {}
foreach {name arrival} [port_register_arrivals clk] {
  if {$arrival - $target > $port_register_late} {
    lappend late_registers $name $arrival
  }
}
set retapped 0
if {[llength $late_registers]} {
  set taps [clock_taps]
  foreach {name arrival} $late_registers {
    set iterm [[$block findInst $name] findITerm CLK]
    lassign [pin_centre $iterm] x y
    lassign [nearest_tap $taps $x $y [expr {$target + $slice_clock_buffer_ps}] $clock_tap_reach] net tap_arrival distance
    if {$net eq [$iterm getNet] || $tap_arrival + $slice_clock_wire_ps * $distance >= $arrival} continue
    $iterm disconnect
    $iterm connect $net
    incr retapped
    puts [format "cts: %s %.1f ps late, clock from %s (%.1f ps, %.1f um away)" $name [expr {$arrival - $target}] \
      [$net getName] $tap_arrival $distance]
  }
}
if {$retapped} {
  estimate_parasitics -placement
  repair_clock_nets
  estimate_parasitics -placement
}
puts "cts: $retapped late port registers moved to earlier taps"
port_register_spread "cts: retapped" clk

source flow/openroad/top_slice_clock.tcl

# Hang each SRAM clock pin on a tap at the registers' mean arrival
# On the leaf of the nearest flop, a staging SRAM was clocked 120 ps after its write data registers, which sit
# behind the mask port's clock gate, and every write data bit missed hold. Each SRAM gets a buffer of its own
# beside its clock pin, fed from the ungated tap that brings the pin nearest to the mean register arrival.
set sram_target $clock_group_target
set halo [expr {int($macro_halo * $dbu)}]
foreach iterm $sram_clocks {
  set box [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [nearest_tap $taps $pin_x $pin_y $sram_target $clock_tap_reach] net arrival distance
  set name [string map {. _ [ _ ] _} [[$iterm getInst] getName]]
  set buffer [odb::dbInst_create $block $clock_buffer ${name}_clock_buffer]
  set branch [odb::dbNet_create $block ${name}_clock]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
    set x [expr {[$macro xMin] - $halo - [$clock_buffer getWidth]}]
  } else {
    set x [expr {[$macro xMax] + $halo}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clock from %s (%.1f ps, %.1f um away) for a pin target of %.1f ps" [[$iterm getInst] getName] \
    [$net getName] $arrival $distance $sram_target]
}
global_connect
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# Bring each slice clock pin to its target
# The taps' estimate missed by up to 53 ps in the top built on the signed-off slice: the east slices came late from
# the only taps in reach, and slice 2 early, which took 30 ps from scan_in's budget into it. Each round measures the
# pins on placement estimates: an early pin gets a BUFx4 ahead of its buffer, and a late one moves its buffer to the
# tap, in any reach, whose estimate is earlier by the lateness. The clock nets are repaired after each round.
set slice_clock_tolerance 15.0
set delay_buffer [lindex [get_lib_cells BUFx4_ASAP7_75t_L] 0]
for {set round 0} {$round < 4} {incr round} {
  # Measure every pin before any edit: the tap moves below are made in the database, and the timer can't be asked
  # again until the parasitics are estimated anew.
  set taps [clock_taps]
  set errors {}
  foreach {iterm slice} $slice_clocks {
    set name [$slice getName]
    set arrival [clock_latency $name/clk]
    lappend errors [expr {$arrival - $target}]
    puts [format "cts: round %d: %s clock pin at %.1f ps against %.1f ps" $round $name $arrival $target]
  }
  set early {}
  set late {}
  foreach {iterm slice} $slice_clocks error $errors {
    if {$error < -$slice_clock_tolerance} {
      lappend early $slice
    } elseif {$error > $slice_clock_tolerance} {
      lappend late $iterm $slice $error
    }
  }
  foreach slice $early {
    set name [$slice getName]
    lassign [[$block findInst ${name}_clock_buffer] getLocation] x y
    insert_buffer -buffer_cell $delay_buffer -load_pins [list [get_pins ${name}_clock_buffer/A]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${name}_clock_delay$round -net_name ${name}_clock_delay_net$round
  }
  set moved 0
  foreach {iterm slice error} $late {
    set name [$slice getName]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [nearest_tap $taps $pin_x $pin_y [expr {$target - $error}]] net tap_arrival distance
    set input [[$block findInst ${name}_clock_buffer] findITerm A]
    if {[$input getNet] eq $net} continue
    $input disconnect
    $input connect $net
    incr moved
    puts [format "cts: round %d: %s clock from %s (%.1f ps, %.1f um away)" $round $name [$net getName] \
      $tap_arrival $distance]
  }
  if {![llength $early] && !$moved} break
  global_connect
  estimate_parasitics -placement
  repair_clock_nets
  estimate_parasitics -placement
}
foreach {iterm slice} $slice_clocks {
  puts [format "cts: %s clock pin at %.1f ps" [$slice getName] [clock_latency [$slice getName]/clk]]
}
foreach iterm $sram_clocks {
  set name [[$iterm getInst] getName]
  puts [format "cts: %s clock pin at %.1f ps" $name [clock_latency $name/clk]]
}

# Take out clock buffers that the tap moves left without a load
# In run N of the record Waiting fetch credit a retapped group took every load of a repeater, whose net then had no
# wire and no parasitics, and the flat timing check stopped on it. A buffer taken out can leave its driver unloaded
# in turn, so the search repeats.
set unloaded 0
while 1 {
  set idle {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]] && ![string match delaynet_* [$net getName]]} continue
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      lappend idle $inst
    }
  }
  if {![llength $idle]} break
  foreach inst $idle {
    set net [[$inst findITerm Y] getNet]
    puts "cts: [$inst getName] drives no load, taken out"
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr unloaded
  }
}
puts "cts: $unloaded clock buffers without a load taken out"

# Legalize the new buffers and repair the data nets
# The weak and delay cells stay out of slew and setup repair, and serve hold only.
set weak_cells [get_lib_cells {*xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*}]
set_dont_use $weak_cells
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -max_utilization [expr {100 * $max_utilization}]
corner_slacks "cts: before repair"
write_db $build/4_1_cts.odb

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -max_utilization [expr {100 * $max_utilization}]
unset_dont_use $weak_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization [expr {100 * $max_utilization}]

# Legalize, then repair what legalization took back
move_off_slices cts
move_delay_cells_to_loads cts
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization [expr {100 * $max_utilization}]
move_delay_cells_to_loads cts
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_clock_skew -setup > $reports/4_cts_skew.rpt
report_clock_skew -hold >> $reports/4_cts_skew.rpt
report_clock_latency >> $reports/4_cts_skew.rpt
report_cts -out_file $reports/4_cts_tree.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
report_design_area
foreach clock {clk ring_clk} {
  puts [format "cts: %s mean register clock arrival %s ps" $clock [mean_clock_arrival $clock ss]]
  port_register_spread cts $clock
}
corner_slacks cts

write_db $build/4_cts.odb
