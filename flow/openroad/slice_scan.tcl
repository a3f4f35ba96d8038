# Slice scan flops
source flow/settings/wcu_slice.tcl
set build build/$design
set database $build/2_floorplan.odb
source flow/openroad/load.tcl
read_sdc flow/constraints/$design.sdc
set db [ord::get_db]
set block [ord::get_db_block]

# Drop the buffers that ABC left
remove_buffers

# Swap every flop for its scan twin, keeping its name
# The synchronizers stay plain: their first stage must not end a chain, and the reset flops need their clear.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_map $master]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_map $master]] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped, [llength $kept] kept plain"
foreach name $kept {
  puts "scan: kept $name"
}

write_db $build/2_scan.odb
