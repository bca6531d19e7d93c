set input_db 5_2_cts_balance.odb
source flow/top/load_corners.tcl

# The tree is fixed from here. Repair swapped the threshold of some trunk buffers and moved the partition pins
# 75 ps apart, so every buffer of both clocks is kept from sizing.
set block [ord::get_db_block]
set nets [list [[$block findBTerm clk_core] getNet] [[$block findBTerm clk_fab] getNet]]
set tree_cells 0
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    if {$output eq "NULL"} {
      continue
    }
    # a gate stays free, because repair must be able to buffer its enable
    if {![string match ICG* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr tree_cells
    }
    if {[$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
}
puts "clock tree cells kept from repair: $tree_cells"

# port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
estimate_parasitics -placement
report_worst_slack -max > $report_dir/5_cts_before_repair.txt
report_worst_slack -min >> $report_dir/5_cts_before_repair.txt

# setup at the slow corner with the test pins held, as sign-off times them
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_passes 10

# hold at both corners with the test pins free, so that the shift paths between scan flops are repaired too
read_sdc $::env(TOP_FLOW_SDC)
repair_design
repair_timing -hold -hold_margin 10 -max_buffer_percent 25
detailed_placement -max_displacement {30 100}
optimize_mirroring
check_placement -verbose
global_connect
write_db $top_dir/5_cts.odb

# reports, with the functional constraints alone
read_sdc $::env(TOP_FUNC_SDC)
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/5_cts_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/5_cts_hold.txt
report_worst_slack -max > $report_dir/5_cts_summary.txt
report_tns >> $report_dir/5_cts_summary.txt
report_worst_slack -min >> $report_dir/5_cts_summary.txt
report_clock_skew >> $report_dir/5_cts_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_cts_electrical.txt
set clock_report $report_dir/5_cts_clock.txt
source flow/top/clock_report.tcl
