# Read back a level's abstract, timing views and physical netlist

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_DIR)/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# Read the cells' and the slice's Liberty at SS, then the technology, the cells, the SRAMs and the abstract
set grade_lists_only 1
source $::env(GRADE_DIR)/ss.tcl
unset grade_lists_only
if {$level eq "bowfin_wcu"} {
  lappend grade_macro_liberty $::env(HANDOFF_DIR)/wcu_slice/wcu_slice_ss.lib
}
foreach library [concat $grade_liberty $grade_macro_liberty] {
  read_liberty $library
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "bowfin_wcu"} {
  read_lef $::env(HANDOFF_DIR)/wcu_slice/wcu_slice.lef
}
read_lef $out/$level.lef

# Check the abstract's pins and supplies
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "readback: no macro $level in $out/$level.lef"
}
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  set layers [lsort -unique [lmap box [lindex [lmap mpin [$mterm getMPins] {$mpin getGeometry}] 0] {[$box getTechLayer] getName}]]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies "[$mterm getName] ([$mterm getSigType] on $layers)"
  } else {
    dict set signals [$mterm getName] [$mterm getIoType]
  }
}
set layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
puts [format "readback: %s abstract %.3f x %.3f um, %d signal pins, supplies %s, obstructions on %s" $level \
  [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [dict size $signals] [join $supplies {, }] $layers]
if {[llength $supplies] < 2} {
  error "readback: $level abstract has supplies [join $supplies {, }], not VDD and VSS"
}

# Link the netlist with its physical cells
read_verilog $out/${level}_physical.v
link_design $level
set block [ord::get_db_block]
set physical 0
foreach inst [$block getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr physical
  }
}
puts "readback: ${level}_physical.v links with [llength [$block getInsts]] instances, $physical taps, fillers and decaps"

# Check every view's pins against the abstract
foreach corner {ss tt ff} {
  foreach suffix {"" _early} {
    set view $out/${level}_$corner$suffix.lib
    read_liberty $view
    set cell [get_lib_cells ${level}_$corner$suffix/$level]
    set pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
      set name [get_name $pin]
      if {[$pin is_bus]} continue
      dict set pins $name [get_property $pin direction]
    }
    set missing {}
    dict for {name direction} $signals {
      if {![dict exists $pins $name]} {
        lappend missing $name
      } elseif {[string tolower $direction] ne [dict get $pins $name]} {
        lappend missing "$name ($direction, [dict get $pins $name] in the view)"
      }
    }
    set extra [lmap name [dict keys $pins] {expr {[dict exists $signals $name] || $name in {VDD VSS} ? [continue] : $name}}]
    if {[llength $missing] || [llength $extra]} {
      error "readback: $view differs from the abstract: [llength $missing] pins missing or turned ([lrange $missing 0 2]), [llength $extra] extra ([lrange $extra 0 2])"
    }
    puts "readback: $view has the abstract's [dict size $signals] signal pins"
  }
}

puts "readback: done"
