set input_db 6_1_global_route.odb
source flow/common/load_corners.tcl
set report_dir $part_dir/report
read_guides $part_dir/6_1_route.guide

detailed_route -output_drc $report_dir/6_2_route_drc.rpt -output_maze $part_dir/log/6_2_maze.log \
  -drc_report_iter_step 5 -verbose 1
write_db $part_dir/6_2_route.odb
