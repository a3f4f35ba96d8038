# Top driver sizing for slew, shared by global route and the post-route ECO

set strong_sizes {BUF BUFx12f INV INVx8}
proc upsize_slow_drivers {limit} {
  global strong_sizes grade_max_transition_data
  set db [ord::get_db]
  set block [ord::get_db_block]
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set_max_transition $grade_max_transition_data [current_design]
  set upsized {}
  set kept 0
  foreach line [split $slew_report \n] {
    if {![regexp {^\s*(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> load_name pin_name]} continue
    set load [$block findInst [string map {[ \\[ ] \\]} $load_name]]
    if {$load eq "NULL"} {
      set load [$block findInst $load_name]
    }
    if {$load eq "NULL"} continue
    set iterm [$load findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[dict exists $upsized [$inst getName]]} continue
    # The clock network stays as the tree stage built it
    set output [get_pins -quiet [$inst getName]/[[$driver getMTerm] getName]]
    if {[string match clkbuf* [$inst getName]] || ($output ne "" && [llength [get_property $output clocks]])} {
      incr kept
      continue
    }
    if {[regexp {^(BUF|INV)x([0-9]*)(?:p[0-9]+)?[a-z]*_ASAP7_75t_(\S+)$} [[$inst getMaster] getName] -> kind size flavour]} {
      if {$size eq ""} {
        set size 0
      }
      set strong [dict get $strong_sizes $kind]
      regexp {x([0-9]+)} $strong -> strong_size
      if {$size >= $strong_size} continue
      set master [$db findMaster ${strong}_ASAP7_75t_$flavour]
    } else {
      set master [strongest_variant [$inst getMaster]]
    }
    if {$master eq "NULL"} {
      incr kept
      continue
    }
    $inst swapMaster $master
    dict set upsized [$inst getName] 1
  }
  return [list [dict size $upsized] $kept]
}

# The strongest size of a logic cell or register of the same function and threshold flavour, or NULL
# In the fourth routed top 835 pins missed the slew limit at SS, led by registers' and gates' outputs (ingress port
# registers' QN at 134 to 147 ps) that the buffer sizing above left alone (3,878 such drivers at its second round).
# A delay cell (HB) has one drive, and the clock gates stay as the tree built them.
proc strongest_variant {master} {
  global variants
  if {![info exists variants]} {
    set variants {}
    foreach lib [[ord::get_db] getLibs] {
      foreach candidate [$lib getMasters] {
        if {[regexp {^([A-Z0-9]+)x([0-9]*)(p[0-9]+)?[a-z]*_ASAP7_75t_(\S+)$} [$candidate getName] -> family whole part flavour]} {
          set size [expr {($whole eq "" ? 0 : $whole) + ($part eq "" ? 0.0 : double("0.[string range $part 1 end]"))}]
          dict lappend variants $family,$flavour [list $size $candidate]
        }
      }
    }
  }
  if {![regexp {^([A-Z0-9]+)x([0-9]*)(p[0-9]+)?[a-z]*_ASAP7_75t_(\S+)$} [$master getName] -> family whole part flavour] || \
    [string match HB* $family] || [string match ICG* $family] || ![dict exists $variants $family,$flavour]} {
    return NULL
  }
  set size [expr {($whole eq "" ? 0 : $whole) + ($part eq "" ? 0.0 : double("0.[string range $part 1 end]"))}]
  set best [lindex [lsort -real -index 0 [dict get $variants $family,$flavour]] end]
  if {[lindex $best 0] <= $size} {
    return NULL
  }
  return [lindex $best 1]
}
# Give every buffer or inverter that drives a slice crossing a strong size
# The slew misses of the closure runs' top were mostly nets that cross a slice on 77 um of M7 from a BUFx3 or BUFx4f:
# sign-off extracted 31.7 fF on the worst (wire10664, a BUFx4f, 110 ps at its own output and 147 ps at the load), where
# global route had estimated about a third, under the slew limit of the upsizing at global route. Dense M7 over the slices carries more
# coupling than the layer's estimate, so each such driver takes the strong size from the length of its net's M7
# guides alone, whatever the estimate.
proc upsize_crossing_drivers {min_m7_um} {
  global strong_sizes
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set upsized 0
  set crossings 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set m7 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] eq "M7"} {
        set box [$guide getBox]
        set m7 [expr {$m7 + double(max([$box dx], [$box dy])) / $dbu}]
      }
    }
    if {$m7 < $min_m7_um} continue
    incr crossings
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)x([0-9]*)(?:p[0-9]+)?[a-z]*_ASAP7_75t_(\S+)$} [[$inst getMaster] getName] -> kind size flavour]} {
      continue
    }
    set strong [dict get $strong_sizes $kind]
    regexp {x([0-9]+)} $strong -> strong_size
    if {$size ne "" && $size >= $strong_size} continue
    set master [$db findMaster ${strong}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    incr upsized
  }
  return [list $crossings $upsized]
}
