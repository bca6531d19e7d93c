# the partition's latest database, read and never written here
foreach stage {4_place 3_pdn 2_floorplan} {
  set source $::env(PART_DIR)/$stage.odb
  if {[file exists $source]} {
    break
  }
}
read_db $source
puts "abstract of $source"
write_abstract_lef -bloat_occupied_layers $::env(PART_LEF)
