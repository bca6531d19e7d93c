set input_db 6_3_route_repair.odb
source flow/top/load_corners.tcl
set_thread_count $::env(TOP_ROUTE_THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The last hold misses of the routed top are mended here by inserting delay buffers, and only the nets
# that changed are routed again. Every cell that was there before keeps its place, so no other wire moves.
read_spef -corner slow $top_dir/6_2_route.spef
read_spef -corner fast $top_dir/6_2_route.spef
set ::clock_tree_built 1

# the flow's constraints add to the functional ones, as in the route repair; read alone they leave the
# clocks ideal, and run 087 read hold +15.9 ps where the repair had left -1.3 ps
read_sdc $::env(TOP_FUNC_SDC)
read_sdc $::env(TOP_FLOW_SDC)
report_worst_slack -min > $report_dir/6_4_hold_before.txt
report_checks -path_delay min -group_path_count 20 -digits 1 >> $report_dir/6_4_hold_before.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/6_4_electrical_before.txt

if {!$::env(TOP_ROUTE_ECO) && !$::env(TOP_SLEW_ECO)} {
  puts "route eco: off (TOP_ROUTE_ECO=0, TOP_SLEW_ECO=0), the route repair's database is passed on"
  close [open $top_dir/6_4_route_eco.guide w]
  write_db $top_dir/6_4_1_route_eco_gr.odb
  exit
}

proc net_pins {net} {
  set names {}
  foreach term [$net getITerms] {
    lappend names [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  foreach term [$net getBTerms] {
    lappend names [$term getName]
  }
  return [lsort $names]
}
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}
set masters {}
set unlocked {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unlocked $inst
    $inst setPlacementStatus LOCKED
  }
}

# Slew is not mended with cells here. In run 088 repair_design on the extracted wires buffered the 32 nets
# that were over the limit with HB1xp67 delay cells beside their drivers, since the new nets had no
# parasitics, and the route of the changed nets ended with 787 violations on those nets.
#
# Spans over a partition that the slew plan's estimate did not pick out take its M7 spacing rule here, on the
# extracted wires, and are routed again. In run 090 the 30 nets with the rule came out of extraction at 103 to
# 210 ps, from 288 to 510 ps on the plan's estimate, while four without it were 326 to 393 ps against the
# 320 ps limit at SS and 21 more were within 10% of it; the estimate told them apart from the rest no better
# than their length did. Every signal net whose slew on the extracted wires comes within 15% of the limit
# therefore loses its wires and takes the rule, which is set after the stage's global route, as in the plan.
#
# The rule alone took the worst of them from 392.8 to 365.0 ps (run 092), a straight M7 wire of 244 um from
# the channel below u_part2 to a repeater 62 um into the hub, and a rule of twice the width did no better,
# since extraction takes the layer's resistance per length whatever the width (run 093). A net over the
# limit whose one load is a buffer beyond a partition therefore has that buffer moved to the partition's
# edge, so that the span ends where the partition does.
set slew_nets {}
set rules {}
set moved {}
set moved_insts {}
if {$::env(TOP_SLEW_ECO)} {
  set crossing_rule [$block findNonDefaultRule crossing_spacing]
  if {$crossing_rule eq "NULL"} {
    error "slew eco: the slew plan's rule crossing_spacing is not in the database"
  }
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions [$inst getBBox]
    }
  }
  # the limit, from the worst pin's line, in the units of the timing session, as the slews below
  report_check_types -max_slew > $report_dir/6_4_slew_limit.txt
  set stream [open $report_dir/6_4_slew_limit.txt]
  set limit_report [read $stream]
  close $stream
  if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $limit_report -> worst_pin slew_limit worst_slew]} {
    error "slew eco: no slew limit in the report:\n$limit_report"
  }
  set slew_floor [expr {0.85 * $slew_limit}]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] ne "crossing_spacing"} continue
    set slew 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal] || [[[$term getInst] getMaster] isBlock]} continue
      set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
      if {[llength $pin] != 1} {
        error "slew eco: no timing pin for [[$term getInst] getName]/[[$term getMTerm] getName]"
      }
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$slew > $slew_floor} {
      lappend slew_nets $net
      lappend rules $crossing_rule
      puts [format "slew eco: %s %.1f ps on the extracted wires, takes the spacing rule" [$net getName] $slew]
    }
    if {$slew > $slew_limit} {
      lappend moved [list $net $slew]
    }
  }

  # the far buffer of a span over the limit moves to the edge of the partition it crosses
  foreach entry $moved {
    lassign $entry net slew
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } elseif {[$term isInputSignal]} {
        lappend loads [$term getInst]
      }
    }
    set load [lindex $loads 0]
    if {[llength $loads] != 1 || $driver eq "" || ![string match BUF* [[$load getMaster] getName]]} {
      puts [format "slew eco: %s %.1f ps has no single buffer load, left to the rule alone" [$net getName] $slew]
      continue
    }
    set from [$driver getBBox]
    set to [$load getBBox]
    set x0 [expr {([$from xMin] + [$from xMax]) / 2}]
    set y0 [expr {([$from yMin] + [$from yMax]) / 2}]
    set x1 [expr {([$to xMin] + [$to xMax]) / 2}]
    set y1 [expr {([$to yMin] + [$to yMax]) / 2}]
    set target ""
    set best 0
    foreach box $partitions {
      if {$x1 > [$box xMin] && $x1 < [$box xMax] && min($y0, $y1) < [$box yMin] && max($y0, $y1) > [$box yMax]} {
        set edge [expr {$y1 > $y0 ? [$box yMax] : [$box yMin] - [$to getDY]}]
        set candidate [list [$to xMin] $edge $box vertical]
        set gain [expr {abs($y1 - $edge)}]
      } elseif {$y1 > [$box yMin] && $y1 < [$box yMax] && min($x0, $x1) < [$box xMin] && max($x0, $x1) > [$box xMax]} {
        set edge [expr {$x1 > $x0 ? [$box xMax] : [$box xMin] - [$to getDX]}]
        set candidate [list $edge [$to yMin] $box horizontal]
        set gain [expr {abs($x1 - $edge)}]
      } else {
        continue
      }
      if {$target eq "" || $gain < $best} {
        set target $candidate
        set best $gain
      }
    }
    if {$target eq ""} {
      puts [format "slew eco: %s %.1f ps crosses no partition, left to the rule alone" [$net getName] $slew]
      continue
    }
    if {[lsearch -exact $moved_insts $load] >= 0} {
      puts [format "slew eco: %s %.1f ps ends on a cell that has moved already, left to the rule alone" [$net getName] $slew]
      continue
    }
    $load setPlacementStatus PLACED
    $load setLocation {*}[lrange $target 0 1]
    lappend moved_insts $load
    puts [format "slew eco: %s moved %.1f um to the partition's edge for %s (%.1f ps)" [$load getName] \
      [expr {$best / double($dbu)}] [$net getName] $slew]

    # In run 104 the one span left over the limit (feed5_repeater_1105_out, 336 ps at SS) had its driver 7.8 um
    # short of the partition's other edge and 3 um aside from its load, and the router joined them with 220 um
    # of wire over a distance of 192 um, through M6 jogs of 12 um at both ends. A buffer that drives the span
    # therefore moves to the partition's other edge as well, in line with the load, so that the span is as short
    # as the partition allows.
    if {![string match BUF* [[$driver getMaster] getName]] || [lsearch -exact $moved_insts $driver] >= 0} {
      continue
    }
    set centre [expr {[lindex $target 0] + [$to getDX] / 2}]
    set box [lindex $target 2]
    if {[lindex $target 3] eq "vertical"} {
      set near_edge [expr {$y1 > $y0 ? [$box yMin] - [$from getDY] : [$box yMax]}]
      set driver_target [list [expr {$centre - [$from getDX] / 2}] $near_edge]
    } else {
      set near_edge [expr {$x1 > $x0 ? [$box xMin] - [$from getDX] : [$box xMax]}]
      set driver_target [list $near_edge [expr {[lindex $target 1] + [$to getDY] / 2 - [$from getDY] / 2}]]
    }
    $driver setPlacementStatus PLACED
    $driver setLocation {*}[lrange $driver_target 0 1]
    lappend moved_insts $driver
    puts [format "slew eco: %s moved to (%.2f, %.2f) um, the partition's near edge in line with %s" [$driver getName] \
      [expr {[lindex $driver_target 0] / double($dbu)}] [expr {[lindex $driver_target 1] / double($dbu)}] [$load getName]]
  }
  puts [format "slew eco: %d nets over %.1f ps (85%% of the %.1f ps limit; worst %s %.1f ps)" [llength $slew_nets] \
    $slew_floor $slew_limit $worst_pin $worst_slew]
}

set touched $slew_nets
if {[llength $moved_insts]} {
  detailed_placement -max_displacement {10 10}
  check_placement -verbose
  foreach inst $moved_insts {
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
        lappend touched [$term getNet]
      }
    }
  }
}

# Two scan enable nets of the hub meet corner to corner on M3 at (101.403, 602.775) um, beside a patch that
# the router added at the end of one of them. The sign-off's routing and drc checks both report it on run
# 090 (M3.S.6, 20 nm), and run 092 kept both wires, while the router reported no violation, so both nets
# are routed again.
foreach name {net5405 net5406} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route eco: no net $name"
  }
  lappend touched $net
}
if {$::env(TOP_ROUTE_ECO)} {
  # Hold: the route repair's threshold swaps leave a few misses of up to 8 ps, where no gate on the path had
  # a faster twin left to slow. Each such endpoint gets delay buffers ahead of its pin, placed beside it.
  set delay_cell BUFx2_ASAP7_75t_R
  set delay_master [[ord::get_db] findMaster $delay_cell]
  set hold_margin 4.0
  set setup_floor 10.0
  set most_per_pin 3

  # one endpoint at a time, worst first, each checked again after every buffer
  set added 0
  set reverted 0
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  foreach name $endpoints {
    set pin [get_pins $name]
    if {[catch {sta::sta_to_db_pin $pin} target] || $target eq "NULL"} {
      puts "hold eco: $name is not a cell pin, left as it is"
      continue
    }
    set owner [$target getInst]
    set location [$owner getLocation]
    set buffers {}
    while {[get_property $pin slack_min] < $hold_margin && [llength $buffers] < $most_per_pin} {
      set feeding [$target getNet]
      set label hold_eco_[expr {$added + [llength $buffers]}]
      set buffer [odb::dbInst_create $block $delay_master $label]
      set out [odb::dbNet_create $block ${label}_out]
      $target disconnect
      [$buffer findITerm A] connect $feeding
      [$buffer findITerm Y] connect $out
      $target connect $out
      $buffer setLocation [lindex $location 0] [lindex $location 1]
      $buffer setPlacementStatus PLACED
      lappend buffers [list $buffer $feeding $out]
    }

    # a buffer that costs the setup check is taken out again, with the ones after it
    while {[llength $buffers] && [get_property $pin slack_max] < $setup_floor} {
      lassign [lindex $buffers end] buffer feeding out
      set buffers [lrange $buffers 0 end-1]
      $target disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
      $target connect $feeding
      incr reverted
    }
    foreach entry $buffers {
      lassign $entry buffer feeding out
      lappend touched $feeding $out
    }
    incr added [llength $buffers]
    puts [format "hold eco: %s %d buffers, hold %.1f ps, setup %.1f ps" $name [llength $buffers] \
      [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  puts "hold eco: $added delay buffers on [llength $endpoints] endpoints, $reverted taken out for setup"
  detailed_placement -max_displacement {10 4}
  check_placement -verbose
}

# every net whose pins changed, and every net of a resized cell, is routed again
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    lappend touched $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        lappend touched [$term getNet]
      }
    }
  }
}

# A new cell that abuts an old one can take the access points of its pins, and the router then stops on
# DRT-1231 (run 088, on a flop's scan enable beside a hold buffer), so the old cell's signal nets are
# routed again too.
set fresh {}
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]] || [lsearch -exact $moved_insts $inst] >= 0} {
    set box [$inst getBBox]
    lappend fresh [list [expr {[$box xMin] - $dbu}] [$box yMin] [expr {[$box xMax] + $dbu}] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach near $fresh {
    lassign $near x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial] && ![$term isClocked]} {
          lappend touched $net
        }
      }
      break
    }
  }
}
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
set added_cells [expr {[llength [$block getInsts]] - [dict size $masters]}]
puts "route eco: $added_cells cells added, [llength [lsort -unique $touched]] nets to route"

# nothing to route when nothing changed
if {[llength $touched] == 0} {
  close [open $top_dir/6_4_route_eco.guide w]
  write_db $top_dir/6_4_1_route_eco_gr.odb
  exit
}
global_connect

# The changed nets lose their old wires before the global route. The global router takes a net that still has
# wires along those wires: in run 105's first route ECO, which destroyed them only after the global route, the
# guides of the spans whose buffers had moved still ran from the buffers' old places, and the moved driver of
# feed5_repeater_1105_out kept its 12 um jogs on M6 to the old M7 track. The router's first pass still checks
# the whole die, which took 35 minutes on run 082.
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# guides for the detailed router, with the global route stage's layers and derating
set_routing_layers -signal $::env(TOP_MIN_LAYER)-M8 -clock M4-$::env(TOP_MAX_LAYER)
set_global_routing_layer_adjustment M8 1.0
set_global_routing_layer_adjustment M3-$::env(TOP_MAX_LAYER) 0.10
pin_access
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $report_dir/6_4_congestion.rpt
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)
foreach net $slew_nets rule $rules {
  $net setNonDefaultRule $rule
}

puts "route eco: [llength $touched] nets to be routed again by flow/top/route_eco_detail.tcl"

# The detailed route runs in a session of its own, as in the flow's route stage: in run 104, routed in this
# session after the global route, one wire came out on M8 although the layers had been set to M2 to M7 again
# before the detailed route.
write_guides $top_dir/6_4_route_eco.guide
write_db $top_dir/6_4_1_route_eco_gr.odb
