set input_db 5_cts.odb
source flow/top/load_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)

# The global router blocks the top routing layer over a block whose obstructions reach the layer below, which
# left M7 unusable over the partitions. M8 is therefore named as the top layer here and given no capacity, so the
# router keeps every wire on M7 and below.
set_routing_layers -signal $::env(TOP_MIN_LAYER)-M8 -clock M4-$::env(TOP_MAX_LAYER)
set_global_routing_layer_adjustment M8 1.0

# M2 keeps its 25% for the cells' pin access, and the layers above it are derated by 10%. The top's congestion
# lies in its channels, where 25% took M6 into overflow at the junctions with the channel between the columns.
set_global_routing_layer_adjustment M3-$::env(TOP_MAX_LAYER) 0.10

# The tree builder's wide-spacing rule is taken off the clock nets. The router dropped it net by net to relieve
# congestion, each time after a whole set of extra iterations, which kept one run going for over 25 minutes.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Global route, with the congestion report kept for the record. The router's extra iterations do not converge
# here, and 30 of them ended with twice the overflow of 5, so they are bounded at 5. A run may go on with overflow
# only when asked to.
pin_access
set allow_congestion [expr {$::env(TOP_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
global_route -congestion_iterations 5 {*}$allow_congestion -congestion_report_file $report_dir/6_1_congestion.rpt -verbose

# The slew repair takes every signal layer at 1.5 times the platform's capacitance. In run 082, the nets that
# ran most of their length on M5, down the channel between the columns, came out of extraction with a median of
# 1.28 and up to 1.55 times this estimate's capacitance, their resistance within 10% of it, since they run there
# side by side; 43 of the pins over the slew limit, by up to 288 ps, were on such nets. Run 087 raised M5 alone,
# and 33 pins were still over the limit after its route repair, every one the only load of a 190 to 250 um net
# that the global router had put mostly on M3 or M4 (net10356 from the repair buffer wire10357 in the channel
# between the columns: 148 um of M3 in its guide, 570.5 ps at its load at SS once extracted). Seen at their real
# load on any layer, they get a repeater. Timing repair keeps the platform's figures, since the clock tree's
# wires would take the raised ones too: with M5 raised for the whole stage on run 082's tree, the hold repair
# put a 184 ps delay cell on an input path, and setup ended the stage at -126.1 ps, against -11.8 ps in run 082.
set rc_file [open $::env(SET_RC)]
set rc_text [read $rc_file]
close $rc_file
set signal_layers {M2 M3 M4 M5 M6 M7}
foreach layer $signal_layers {
  if {![regexp -line "^set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)\$" $rc_text -> r c]} {
    error "no $layer line in $::env(SET_RC)"
  }
  set layer_rc($layer) [list $r $c]
}
proc signal_capacitance {factor} {
  global signal_layers layer_rc
  foreach layer $signal_layers {
    lassign $layer_rc($layer) r c
    set_layer_rc -layer $layer -resistance $r -capacitance [expr {$factor * $c}]
  }
  estimate_parasitics -global_routing
}

# repair on global-route parasitics, setup with the test pins held and hold and slew with them free,
# then route what moved
# The incremental route moves nets out of the crowded channels onto longer paths, and in run 081 feed 5 came out
# of it with unbuffered wires 190 um long, so the repair and the incremental route run twice. The margins cover
# part of the further change from global to detailed route, which cost run 081 up to 100 ps of setup and 21 ps
# of hold. A hold margin of 20 ps reached so many scan hops that the repair, which routes again after every
# buffer, had not ended after 35 minutes.
# The functional constraints are read after the parasitics, because the port budgets take their reference from
# the mean clock arrival at that moment. Read before them, the reference of the second round came from the first
# round's estimate: on run 082's tree it stood 52 ps before the parser's input registers at FF and 117 ps after
# them at SS, the hold repair put a 184 ps delay cell on uplane_tvalid, and setup there ended at -120.4 ps.
proc repair_round {round} {
  global report_dir allow_congestion
  estimate_parasitics -global_routing
  read_sdc $::env(TOP_FUNC_SDC)
  report_worst_slack -max > $report_dir/6_1_before_repair_$round.txt
  report_worst_slack -min >> $report_dir/6_1_before_repair_$round.txt
  repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 10
  read_sdc $::env(TOP_FLOW_SDC)
  signal_capacitance 1.5
  repair_design -slew_margin 10 -cap_margin 10
  signal_capacitance 1.0
  repair_timing -hold -hold_margin 12 -max_buffer_percent 25
  global_route -start_incremental
  detailed_placement -max_displacement {30 100}
  global_route -end_incremental {*}$allow_congestion -congestion_report_file $report_dir/6_1_congestion_repair_$round.rpt
}
repair_round 1
repair_round 2
global_connect
check_placement -verbose
write_guides $top_dir/6_1_route.guide
write_db $top_dir/6_1_global_route.odb

# reports, with the functional constraints alone
estimate_parasitics -global_routing
read_sdc $::env(TOP_FUNC_SDC)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/6_1_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/6_1_hold.txt
report_worst_slack -max > $report_dir/6_1_summary.txt
report_tns >> $report_dir/6_1_summary.txt
report_worst_slack -min >> $report_dir/6_1_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_1_electrical.txt
set clock_report $report_dir/6_1_clock.txt
source flow/top/clock_report.tcl
