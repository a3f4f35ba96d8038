# Top names for SPEF and Verilator

# Drop the stray backslashes from the SRAM clock nets' and buffers' names, which the clock tree stage took from
# the escaped instance names (u_mask_g_buffer\_0\__...): write_spef keeps them and read_spef then stops on a
# syntax error (STA-1670). Escaped bus bits (\[ and \]) stay as they are.
set block [ord::get_db_block]
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  if {[string first "\\_" $name] >= 0} {
    set clean [string map [list "\\_" "_"] $name]
    $object rename $clean
    puts "names: $name renamed $clean"
  }
}

# The placement stage named its split buffers and reset copies as their output nets (net191_split_110,
# _38507__reset), so that a SPEF node of the net reads as a pin of the cell (STA-1652) and Verilator refuses the
# netlist. Every cell that shares its name with a net takes a suffix.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_cell
    puts "names: cell $name renamed ${name}_cell"
  }
}
