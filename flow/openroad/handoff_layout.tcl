# Hand-off abstract and netlists
set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_DIR)/$level
set_thread_count $::env(THREADS)
read_db build/$level/final.odb
set block [ord::get_db_block]

# Write the abstract with pins, power pins and obstructions by layer
write_abstract_lef -bloat_occupied_layers $out/$level.lef

# Write the netlist with and without the physical cells
# Taps, fillers and decaps have no Liberty view, so the plain netlist leaves them out.
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict incr physical $master
  }
}
write_verilog -remove_cells [dict keys $physical] $out/$level.v
write_verilog $out/${level}_physical.v
set count 0
dict for {master number} $physical {
  incr count $number
}
puts "handoff: $level netlists written, [llength [$block getInsts]] instances of which $count taps, fillers and decaps"
