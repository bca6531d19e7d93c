set input_db 6_1_global_route.odb
source flow/top/load_corners.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# global route again, on the global route stage's layers and derating
set_routing_layers -signal $::env(TOP_MIN_LAYER)-M8 -clock M4-$::env(TOP_MAX_LAYER)
set_global_routing_layer_adjustment M8 1.0
set_global_routing_layer_adjustment M3-$::env(TOP_MAX_LAYER) 0.10
pin_access
set allow_congestion [expr {$::env(TOP_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
global_route -congestion_iterations 5 {*}$allow_congestion -congestion_report_file $report_dir/6_1_2_congestion.rpt

# Closing slew repair. The global route stage ends on an incremental route that moves nets after its last
# repair, and in run 089 it left 5 pins over the limit on its own estimate, up to 442 ps; four of them were
# 438 to 515 ps once extracted (nets up the channel between the columns on M2 and M3). The repair therefore
# runs again on the final route, with the global route stage's capacitance, until the estimate shows none.
set rc_file [open $::env(SET_RC)]
set rc_text [read $rc_file]
close $rc_file
foreach layer {M2 M3 M4 M5 M6 M7} {
  if {![regexp -line "^set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)\$" $rc_text -> r c]} {
    error "no $layer line in $::env(SET_RC)"
  }
  set_layer_rc -layer $layer -resistance $r -capacitance [expr {1.5 * $c}]
}
read_sdc $::env(TOP_FUNC_SDC)
read_sdc $::env(TOP_FLOW_SDC)
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  report_check_types -max_slew -max_capacitance -violators > $report_dir/6_1_2_electrical_$round.txt
  set report [open $report_dir/6_1_2_electrical_$round.txt]
  set violators [regexp -all {\(VIOLATED\)} [read $report]]
  close $report
  puts "slew plan: round $round, $violators pins over the slew limit on the estimate"
  if {$violators == 0} break
  repair_design -slew_margin 10 -cap_margin 10
  global_route -start_incremental
  detailed_placement -max_displacement {30 100}
  global_route -end_incremental {*}$allow_congestion -congestion_report_file $report_dir/6_1_2_congestion_$round.rpt
}
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $report_dir/6_1_2_electrical.txt

# Spans over a partition. A wire from one channel to the next over a partition can have no repeater, and in
# run 089 nine of them came out of extraction 8 to 58 ps over the slew limit at SS (192 to 240 um, mostly M7).
# Their capacitance was 1.75 times the platform's figure, four fifths of it to the wires beside them, and a
# driver of twice the strength gained only 12 ps, since the wire's own delay dominates. A net that runs more
# than 150 um over the partitions, and whose slew at that capacitance comes within 10% of the limit, therefore
# keeps a free track to its neighbours on M7, the one layer that the partitions leave to the top. The rule is
# set after global routing and on M7 alone, because the global router gave it up net by net in the crowded
# channels (169 nets in 13 minutes, and still going). Given to all 1,072 such nets, it made the detailed
# router's first pass four times as slow.
set crossing_um 150
set crossing_slew 288.0
create_ndr -name crossing_spacing -spacing {M7 0.096}
set crossing_rule [$block findNonDefaultRule crossing_spacing]
foreach layer {M2 M3 M4 M5 M6 M7} {
  regexp -line "^set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)\$" $rc_text -> r c
  set_layer_rc -layer $layer -resistance $r -capacitance [expr {1.75 * $c}]
}
estimate_parasitics -global_routing
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}

proc covered {x0 y0 x1 y1} {
  global blocks
  set length 0
  foreach box $blocks {
    if {$x0 == $x1} {
      if {$x0 <= [$box xMin] || $x0 >= [$box xMax]} continue
      set low [expr {max(min($y0, $y1), [$box yMin])}]
      set high [expr {min(max($y0, $y1), [$box yMax])}]
    } else {
      if {$y0 <= [$box yMin] || $y0 >= [$box yMax]} continue
      set low [expr {max(min($x0, $x1), [$box xMin])}]
      set high [expr {min(max($x0, $x1), [$box xMax])}]
    }
    set length [expr {$length + max(0, $high - $low)}]
  }
  return $length
}

proc centre {term} {
  set box [[$term getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the shorter of the two L routes between driver and load decides
set crossings 0
set ruled 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} continue
  set driver ""
  set loads {}
  foreach term [$net getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} continue
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  if {$driver eq ""} continue
  lassign [centre $driver] x0 y0
  set longest 0
  foreach load $loads {
    lassign [centre $load] x1 y1
    set first [expr {[covered $x0 $y0 $x0 $y1] + [covered $x0 $y1 $x1 $y1]}]
    set second [expr {[covered $x0 $y0 $x1 $y0] + [covered $x1 $y0 $x1 $y1]}]
    set longest [expr {max($longest, min($first, $second))}]
  }
  if {$longest <= $crossing_um * $dbu} continue
  incr crossings
  set slew 0
  foreach load $loads {
    set name [[$load getInst] getName]/[[$load getMTerm] getName]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "slew plan: no timing pin for $name"
    }
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  if {$slew > $crossing_slew} {
    $net setNonDefaultRule $crossing_rule
    incr ruled
    puts [format "slew plan: %s spacing rule, %.1f ps estimated" [$net getName] $slew]
  }
}
puts "slew plan: $crossings nets over a partition for more than $crossing_um um, $ruled of them within 10% of the slew limit take the spacing rule"

global_connect
check_placement -verbose
write_guides $top_dir/6_1_2_route.guide
write_db $top_dir/6_1_2_slew_plan.odb

# reports, with the functional constraints alone and the platform's capacitance
foreach layer {M2 M3 M4 M5 M6 M7} {
  regexp -line "^set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)\$" $rc_text -> r c
  set_layer_rc -layer $layer -resistance $r -capacitance $c
}
estimate_parasitics -global_routing
read_sdc $::env(TOP_FUNC_SDC)
report_worst_slack -max > $report_dir/6_1_2_summary.txt
report_tns >> $report_dir/6_1_2_summary.txt
report_worst_slack -min >> $report_dir/6_1_2_summary.txt
