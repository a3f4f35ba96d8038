# Top database with the slice hand-off abstract

# Read the final DEF with the abstract that integration receives
# The top was floorplanned and routed with a copy of the slice abstract without its M6 obstruction, which the power
# grid stage put back as a routing blockage over each slice. The final database is read again from the final DEF
# with the hand-off abstract, so that its slice master is the one delivered.
set platform $::env(FLOW_HOME)/platforms/asap7
set build build/bowfin_wcu
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(SLICE_LEF)
read_def $build/final.def

# Check the slice master against the abstract
set block [ord::get_db_block]
set master [[ord::get_db] findMaster wcu_slice]
set layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
if {"M6" ni $layers} {
  error "final: the slice master read from $::env(SLICE_LEF) has no M6 obstruction"
}
puts "final: [llength [$block getInsts]] instances read again with the slice abstract's obstructions on $layers"

write_db $build/final.odb
