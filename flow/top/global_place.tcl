set input_db 2_floorplan.odb
source flow/top/load.tcl

# timing-driven placement against the functional constraints, with the test pins held as sign-off holds them
read_sdc $::env(TOP_FUNC_SDC)
global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY)

# the feed ends were fixed for the placer only, so repair may resize and legalization may shift them
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match {g_feed*} [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

write_db $::env(TOP_DIR)/3_1_global_place.odb
