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
global_placement -density $::env(TOP_PLACE_DENSITY) -timing_driven
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement -verbose

# timing at the slow corner, placement parasitics
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(TOP_DIR)/report/3_place_setup.txt
report_checks -unconstrained -path_delay max > $::env(TOP_DIR)/report/3_place_unconstrained.txt
report_worst_slack -max
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(TOP_DIR)/3_place.odb
