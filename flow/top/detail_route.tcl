set input_db 6_1_2_slew_plan.odb
source flow/top/load_corners.tcl
set_thread_count $::env(TOP_ROUTE_THREADS)
read_guides $top_dir/6_1_2_route.guide

# the layers are the ones that load_corners.tcl sets, M2 to M7, and not the global router's M8
detailed_route -output_drc $report_dir/6_2_route_drc.rpt -output_maze $top_dir/log/6_2_maze.log \
  -drc_report_iter_step 5 -verbose 1
write_db $top_dir/6_2_route.odb
