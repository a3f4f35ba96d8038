# Top scan flops
set database build/bowfin_wcu/2_pdn.odb
source flow/openroad/top_load.tcl

# Drop the buffers that ABC left
remove_buffers

# Find the clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match BUF* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Swap every flop for its scan twin, keeping its name, and note its chain
# The synchronizers stay plain: their first stage must not end a chain, and the reset flops need their clear.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [dict create]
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
  set chain [clock_source [$inst findITerm CLK]]
  if {![dict exists $scan_chains $chain]} {
    error "scan: $name is clocked from '$chain', which has no chain"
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
  odb::dbStringProperty_create $twin scan_chain $chain
  dict incr swapped $chain
}
global_connect
dict for {chain count} $swapped {
  puts "scan: $count flops on $chain swapped"
}
puts "scan: [llength $kept] flops kept plain"
foreach name $kept {
  puts "scan: kept $name"
}

write_db $build/2_scan.odb
