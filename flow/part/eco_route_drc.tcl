# the router's checker over the routed nets' extent, on the spliced database
read_db $::env(PART_DIR)/6_2_route.odb

# The checker's memory follows the number of gcells in its box. On the global route's grid of 0.57 um
# it took 12 GB, and on a grid of 2.28 um 5 GB, with the same markers between routed and held nets.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step [expr {round(2.28 * [$block getDbUnitsPerMicron])}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

drt::check_drc -box $::env(ECO_ROUTE_BOX) -output_file $::env(PART_DIR)/report/6_2_route_check_drc.rpt
