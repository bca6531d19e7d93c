source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
set part_lib $::env(TOP_DIR)/urc_part_slow.lib
if {[file exists $part_lib]} {
  read_liberty $part_lib
}
read_db $::env(TOP_DIR)/3_place.odb

# functional constraints alone, as sign-off reads them
read_sdc $::env(TOP_FUNC_SDC)
source $::env(SET_RC)
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(TOP_DIR)/report/3_place_setup.txt
report_checks -unconstrained -path_delay max > $::env(TOP_DIR)/report/3_place_unconstrained.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(TOP_DIR)/report/3_place_electrical.txt
report_worst_slack -max
report_tns
report_design_area
