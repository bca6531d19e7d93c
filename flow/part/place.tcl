set input_db 4_2_scan.odb
source flow/common/load.tcl
set report_dir $part_dir/report

# electrical repair, then setup at the slow corner
# Setup is repaired to 20 ps beyond the uncertainty, which the clock tree's skew and the routed wires will take.
estimate_parasitics -placement
repair_design

# The test pins are constant under both modes' case analysis, so repair leaves their nets as they are.
# Their fan-out trees are built with the case lifted, on electrical limits alone.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 10
detailed_placement
optimize_mirroring
check_placement -verbose

# repair buffers join the supplies
global_connect

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/4_place_setup.txt
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end > $report_dir/4_place_endpoints.txt
report_worst_slack -max > $report_dir/4_place_summary.txt
report_tns >> $report_dir/4_place_summary.txt
report_worst_slack -min >> $report_dir/4_place_summary.txt
check_setup -verbose > $report_dir/4_place_check_setup.txt

# cell count, slvt share and utilization, taps and macros apart
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set scale [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $scale / $scale}]
set summary [open $report_dir/4_place_summary.txt a]
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary

write_db $part_dir/4_place.odb
