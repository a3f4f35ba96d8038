# Placed netlist and estimated parasitics of one level

set design $::env(VIEW_DESIGN)
set out $::env(VIEW_OUT)
source flow/settings/$design.tcl
set database $::env(VIEW_DATABASE)
source flow/openroad/load.tcl
if {$design eq "bowfin_wcu"} {
  read_liberty [expr {[info exists ::env(VIEW_SLICE_LIBERTY)] ? $::env(VIEW_SLICE_LIBERTY) : "build/wcu_slice/3_place_ss.lib"}]
}
source flow/openroad/rc.tcl
read_sdc flow/constraints/$design.sdc

# Estimate the clock nets too, which an ideal clock leaves out
set_propagated_clock [all_clocks]

# Rename every cell that shares its name with a net
# Placement names its reset copies and split buffers as their output nets, and sta would read a SPEF node of such a
# net as a pin of the cell (STA-1652).
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_cell
  }
}

# Write the views
write_verilog $out/$design.v
estimate_parasitics -placement -spef_file $out/$design.spef
puts "placed views: $out/$design.v, $out/$design.spef"
