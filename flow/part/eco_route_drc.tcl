# the router's checker over the routed nets' extent, on the spliced database
read_db $::env(PART_DIR)/6_2_route.odb
set_thread_count 1
drt::check_drc -box $::env(ECO_ROUTE_BOX) -output_file $::env(PART_DIR)/report/6_2_route_check_drc.rpt
