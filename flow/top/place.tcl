source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
set part_lib $::env(TOP_DIR)/urc_part_slow.lib
if {[file exists $part_lib]} {
  read_liberty $part_lib
}
read_db $::env(TOP_DIR)/2_floorplan.odb
read_sdc $::env(TOP_FUNC_SDC)
read_sdc $::env(TOP_FLOW_SDC)
source $::env(SET_RC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)

# global placement, then buffering of the feeds and ports
# The timing-driven mode stopped in its own rebuffering (RSZ-2008) once the partition's view was read, so
# the placer works on wire length alone and repair follows it.
global_placement -density $::env(TOP_PLACE_DENSITY)
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement -verbose

write_db $::env(TOP_DIR)/3_place.odb
