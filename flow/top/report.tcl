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

# cells, slvt share and utilization over the l, taps and partitions apart
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set cells 0
set slvt 0
set cell_area 0.0
set part_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
  if {[$master isBlock]} {
    set part_area [expr {$part_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set points [[$block getDieAreaPolygon] getPoints]
set count [$points size]
set twice 0.0
for {set index 0} {$index < $count} {incr index} {
  set this [$points get $index]
  set next [$points get [expr {($index + 1) % $count}]]
  set twice [expr {$twice + double([$this getX]) * [$next getY] - double([$next getX]) * [$this getY]}]
}
set die_area [expr {abs($twice) / 2 / $scale / $scale}]
set endpoints $::env(TOP_DIR)/report/3_place_endpoints.txt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -slack_max 0 > $endpoints
set report [open $endpoints]
set failing [regexp -all {VIOLATED} [read $report]]
close $report
puts "failing_endpoints $failing"
puts "cells $cells"
puts [format "cell_area_um2 %.0f" $cell_area]
puts [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $part_area) / $die_area}]]
