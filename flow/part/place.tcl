set input_db 4_2_scan.odb
source flow/common/load.tcl
set report_dir $part_dir/report

# new scan cells join the supplies
global_connect

# electrical repair, then setup at the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/4_place_setup.txt
report_worst_slack -max > $report_dir/4_place_summary.txt
report_tns >> $report_dir/4_place_summary.txt
report_design_area >> $report_dir/4_place_summary.txt
check_setup -verbose > $report_dir/4_place_check_setup.txt
write_db $part_dir/4_place.odb
