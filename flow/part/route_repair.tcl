set input_db 6_2_route.odb
source flow/common/load_corners.tcl
set report_dir $part_dir/report
set block [ord::get_db_block]

# Timing on the routed wires, extracted in a session of its own, because extraction drops the
# router's patches. The constraints are read again after the parasitics, because the port budgets
# take their reference register from the clock arrivals at that moment.
read_spef -corner slow $part_dir/6_2_route.spef
read_spef -corner fast $part_dir/6_2_route.spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
report_worst_slack -max > $report_dir/6_3_before_repair.txt
report_worst_slack -min >> $report_dir/6_3_before_repair.txt

# Setup is repaired by moving gates of the failing paths to SLVT, which keeps every cell's outline
# and pins and so needs no new routing. A detailed route after repair_timing with new cells stopped
# on pins that the existing wires left without an access point (DRT-1231), and repair_timing with
# only threshold swaps crashed.
#
# An ECO leaves the gates of paths that start or end at a port as they are (REPAIR_PORT_PATHS=0), since
# the top was signed off on the base's port timing: revision B's repair had moved a hold buffer on
# ul_data[52] to SLVT, which raised that input's hold constraint in the slow view by 53.5 ps (design
# review, E-7).
set setup_margin 5
set swapped 0
set port_paths_kept 0
set repair_ports [expr {[info exists ::env(REPAIR_PORT_PATHS)] ? $::env(REPAIR_PORT_PATHS) : 1}]
for {set pass 1} {$pass <= 40} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $setup_margin]
  if {[llength $paths] == 0} break
  set progress 0
  foreach path $paths {
    if {!$repair_ports && ([get_property [get_property $path startpoint] is_port]
                           || [get_property [get_property $path endpoint] is_port])} {
      incr port_paths_kept
      continue
    }
    set best ""
    set best_delay 0
    set previous 0
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      set delay [expr {$arrival - $previous}]
      set previous $arrival
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      # a port is no gate
      if {[catch {sta::sta_to_db_pin $pin} db_pin] || $db_pin eq "NULL"} continue
      set inst [$db_pin getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} continue
      if {[string match *DFF* $master] || [string match SDF* $master] || [string match ICG* $master]} continue
      if {$delay > $best_delay} {
        set best $inst
        set best_delay $delay
        set best_master ${stem}SL
      }
    }
    if {$best eq "" || [[ord::get_db] findMaster $best_master] eq "NULL"} continue
    replace_cell [$best getName] $best_master
    incr swapped
    incr progress
  }
  if {$progress == 0} break
}
puts "route repair: gates moved to SLVT $swapped"
if {!$repair_ports} {
  puts "route repair: port paths left as they are $port_paths_kept (in all passes)"
}
write_db $part_dir/6_3_route_repair.odb

# reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/6_3_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/6_3_hold.txt
report_worst_slack -max > $report_dir/6_3_summary.txt
report_tns >> $report_dir/6_3_summary.txt
report_worst_slack -min >> $report_dir/6_3_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_3_electrical.txt
