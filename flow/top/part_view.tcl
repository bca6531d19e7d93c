# one corner per session, because a view written with several loaded takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set libs [dict get [dict create slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS) typical $::env(TYPICAL_LIBS)] $corner]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(PART_PLACED)

# The partition's own constraints without their input drivers, because the view would count the clock
# port's driver into every arc.
read_sdc $::env(TOP_DIR)/urc_part_view.sdc
source $::env(SET_RC)
estimate_parasitics -placement
write_timing_model -library_name urc_part_$corner -cell_name urc_part $::env(TOP_DIR)/urc_part_$corner.lib
