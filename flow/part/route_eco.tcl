set eco_dir $::env(ROUTE_ECO_DIR)
set mode $::env(ROUTE_ECO_MODE)

# Clock slew is judged at TT, which the two-corner session does not load, so a session of its own lists
# every leaf's worst register clock slew at TT on the routed database's extraction.
if {$mode eq "leaves"} {
  set part_dir $::env(PART_DIR)
  set_thread_count $::env(THREADS)
  suppress_message STA 1212
  foreach lib [concat $::env(TYPICAL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_db $part_dir/6_3_route_repair.odb
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  read_spef $part_dir/6_2_route.spef
  set_propagated_clock [all_clocks]
  file mkdir $eco_dir/report
  set stream [open $eco_dir/report/leaf_typical.txt w]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set worst -1
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] || [[$term getMTerm] getName] ne "CLK"} continue
      set pin [get_pins -quiet [[$term getInst] getName]/CLK]
      if {[llength $pin] != 1} {
        error "route eco: no timing pin for [[$term getInst] getName]/CLK"
      }
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst < 0} continue
    puts $stream [format "%s %.2f" [$net getName] $worst]
    incr count
  }
  close $stream
  if {$count == 0} {
    error "route eco: no clock leaf found at TT"
  }
  puts "route eco: $count leaves timed at TT"
  exit
}

if {$mode eq "shift"} {
  set input_db 6_3_route_repair.odb
  # load_corners reads FUNC_SDC, and constraints read later only add to it, so the shift pass reads
  # the shift constraints alone
  set ::env(FUNC_SDC) $::env(SHIFT_SDC)
} else {
  set input_db [file tail $eco_dir]/6_1_shift.odb
}
source flow/common/load_corners.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $eco_dir/report
read_spef -corner slow $part_dir/6_2_route.spef
read_spef -corner fast $part_dir/6_2_route.spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

set cells {}
set nets {}
proc signal_nets {inst} {
  set found {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend found [$net getName]
    }
  }
  return $found
}

# Hold: each endpoint within 4 ps of hold gets delay buffers ahead of its pin, placed beside it, while
# its setup slack leaves room for them. Shift mode is read alone first: the sign-off of run 100 found
# rst_core_n 7.6 ps short of hold at FF on its way to an input FIFO pointer, a path that the functional
# constraints make false. In run 101 the route repair, which moves gates only to faster twins, left the
# functional mode at -1.3 ps.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_margin 4.0
set setup_floor 40.0
proc hold_buffers {prefix} {
  global block delay_master hold_margin setup_floor cells nets
  set count 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      puts "route eco: hold at port $name left as it is"
      continue
    }
    if {[get_property $pin slack_max] < $setup_floor} {
      puts [format "route eco: %s hold %.1f ps left as it is, setup %.1f ps" $name [get_property $pin slack_min] [get_property $pin slack_max]]
      continue
    }
    set term [sta::sta_to_db_pin $pin]
    set load [$term getInst]
    set added 0
    while {[get_property $pin slack_min] < $hold_margin && $added < 3} {
      set net [$term getNet]
      set buffer [odb::dbInst_create $block $delay_master ${prefix}_$count]
      set out [odb::dbNet_create $block ${prefix}_net_$count]
      incr count
      incr added
      $term disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      $term connect $out
      $buffer setLocation {*}[$load getLocation]
      $buffer setPlacementStatus PLACED
      lappend cells [$buffer getName]
      lappend nets [$net getName] [$out getName]
    }
    puts [format "route eco: %s %d delay buffers, hold %.1f ps" $name $added [get_property $pin slack_min]]
  }
}

if {$mode eq "shift"} {
  hold_buffers shift_hold
  set stream [open $eco_dir/report/shift_cells.txt w]
  puts $stream [join $cells "\n"]
  close $stream
  set stream [open $eco_dir/report/shift_nets.txt w]
  puts $stream [join $nets "\n"]
  close $stream
  write_db $eco_dir/6_1_shift.odb
  exit
}

foreach list {cells nets} {
  set stream [open $eco_dir/report/shift_$list.txt]
  set $list [split [string trim [read $stream]] "\n"]
  close $stream
}
hold_buffers func_hold
set moved_insts {}
foreach name $cells {
  lappend moved_insts [$block findInst $name]
}

# Splits a net's loads into two groups by place (two-means along its longer side) and gives the group
# farther from the driver a driver of its own at its middle: a copy of the driver on the same input
# when the driver is a buffer, else a new buffer that the net drives. A copied driver moves to the
# middle of the loads that it keeps.
proc term_xy {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    lassign [[$term getInst] getLocation] x y
  }
  return [list $x $y]
}
proc centroid {terms} {
  set x 0
  set y 0
  foreach term $terms {
    lassign [term_xy $term] tx ty
    set x [expr {$x + $tx}]
    set y [expr {$y + $ty}]
  }
  return [list [expr {round($x / double([llength $terms]))}] [expr {round($y / double([llength $terms]))}]]
}
set split_count 0
proc split_net {net loads prefix sig_type buffer_master} {
  global block dbu cells nets moved_insts split_count
  set driver_term [$net getFirstOutput]
  if {$driver_term eq "NULL" || [llength $loads] < 4} {
    puts "route eco: [$net getName] has [llength $loads] loads or no driver, left as it is"
    return 0
  }
  set driver [$driver_term getInst]
  set points {}
  foreach term $loads {
    lappend points [term_xy $term]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set low [lindex [lsort -integer -index $axis $points] 0]
  set high [lindex [lsort -integer -index $axis $points] end]
  set centres [list $low $high]
  for {set round 0} {$round < 20} {incr round} {
    set groups {{} {}}
    foreach term $loads point $points {
      lassign $point x y
      set best 0
      set best_distance -1
      foreach centre $centres index {0 1} {
        lassign $centre cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $term]]
    }
    if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} {
      puts "route eco: [$net getName] loads do not split, left as it is"
      return 0
    }
    set centres [list [centroid [lindex $groups 0]] [centroid [lindex $groups 1]]]
  }
  lassign [term_xy $driver_term] dx dy
  set far 0
  set distances {}
  foreach centre $centres {
    lassign $centre cx cy
    lappend distances [expr {hypot($dx - $cx, $dy - $cy)}]
  }
  if {[lindex $distances 0] > [lindex $distances 1]} {
    set far 0
  } else {
    set far 1
  }
  set near [expr {1 - $far}]
  set name ${prefix}_$split_count
  set new_net [odb::dbNet_create $block ${prefix}_net_$split_count]
  incr split_count
  $new_net setSigType $sig_type
  set input_term [$driver findITerm A]
  if {[string match BUF* [[$driver getMaster] getName]] && $input_term ne "NULL"} {
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set input_net [$input_term getNet]
    [$buffer findITerm A] connect $input_net
    lappend nets [$input_net getName]
    $driver setPlacementStatus PLACED
    $driver setLocation {*}[lindex $centres $near]
    lappend moved_insts $driver
    lappend cells [$driver getName]
    set how "a copy of [$driver getName]"
  } else {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
    [$buffer findITerm A] connect $net
    set how "a new $buffer_master"
  }
  [$buffer findITerm Y] connect $new_net
  foreach term [lindex $groups $far] {
    $term disconnect
    $term connect $new_net
  }
  $buffer setLocation {*}[lindex $centres $far]
  $buffer setPlacementStatus PLACED
  lappend moved_insts $buffer
  lappend cells $name
  lappend nets [$net getName] [$new_net getName]
  lassign [lindex $centres $far] fx fy
  puts [format "route eco: %s split, %d of %d loads to %s at %.1f %.1f um" [$net getName] \
    [llength [lindex $groups $far]] [llength $loads] $how [expr {$fx / double($dbu)}] [expr {$fy / double($dbu)}]]
  return 1
}

# Data slew: a driver over the limit moves to SLVT, which keeps its outline and pins. In run 100 a hold
# buffer (HB4xp67, RVT) drove two sample bank registers across the SRAM column at 341.5 ps. A net still
# within 20 ps of the limit after that has its loads split: in run 101 a placement buffer (BUFx10) drove
# 86 engine gates over 133 um of wire at 342.5 ps, and 324.6 ps (SS) and 339.8 ps (FF) at sign-off after
# the swap, since the wire and the loads set the slew.
proc slew_violators {} {
  global eco_dir
  report_check_types -max_slew -violators > $eco_dir/report/slew.txt
  set stream [open $eco_dir/report/slew.txt]
  set report [read $stream]
  close $stream
  set found {}
  foreach {_ pin_name limit slew} [regexp -all -line -inline {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $report] {
    lappend found $pin_name $limit $slew
  }
  return $found
}
set slew_margin 20.0
set slew_limit 0
set violators [slew_violators]
file copy -force $eco_dir/report/slew.txt $eco_dir/report/slew_before.txt
foreach {pin_name limit slew} $violators {
  set slew_limit [expr {max($slew_limit, $limit)}]
  set pin [get_pins $pin_name]
  if {[get_property $pin direction] ne "output"} {
    set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  }
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
    replace_cell $inst ${stem}SL
    puts "route eco: slew, [get_full_name $inst] $master to ${stem}SL"
  }
}
if {$slew_limit == 0} {
  # no pin over the limit: the limit for the margin comes from a pin that has one
  set slew_limit 320.0
}
set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]
set split_nets {}
foreach {pin_name limit slew} [slew_violators] {
  set term [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$term getNet]
  if {[$net getSigType] ne "SIGNAL"} continue
  set name [$net getName]
  if {![dict exists $split_nets $name] || [dict get $split_nets $name] < $slew} {
    dict set split_nets $name $slew
  }
}
foreach {name slew} $split_nets {
  set net [$block findNet $name]
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      lappend loads $term
    }
  }
  puts [format "route eco: %s at %.1f ps after the swaps" $name $slew]
  split_net $net $loads slew_split SIGNAL BUFx4f_ASAP7_75t_SL
}
file copy -force $eco_dir/report/slew.txt $eco_dir/report/slew_margin.txt

# Clock slew: the limit is 60 ps at TT. A leaf over 55 ps there, or over 60 ps at SS, has its registers
# split between its driver and a copy of it on the same input, each at the middle of its group. In run
# 101 a leaf of 67.9 ps at SS, whose driver had been moved to the middle of registers in two groups
# 34 um apart, still read 60.449 ps at TT at sign-off.
set leaf_limit_ss 60.0
set leaf_limit_tt 55.0
set leaf_tt {}
set stream [open $eco_dir/report/leaf_typical.txt]
foreach line [split [string trim [read $stream]] "\n"] {
  if {![regexp {^(\S+) ([0-9.]+)$} $line -> name slew]} {
    error "route eco: unparsed line in leaf_typical.txt: $line"
  }
  dict set leaf_tt $name $slew
}
close $stream
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal]} {
      set driver $inst
    } elseif {![string match clkload* [$inst getName]] && [[$term getMTerm] getName] eq "CLK"} {
      lappend sinks $term
    }
  }
  if {$driver eq "" || [llength $sinks] == 0 || ![string match BUF* [[$driver getMaster] getName]]} continue
  set slew 0
  foreach term $sinks {
    set pin [get_pins [[$term getInst] getName]/CLK]
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  set typical 0
  if {[dict exists $leaf_tt [$net getName]]} {
    set typical [dict get $leaf_tt [$net getName]]
  }
  if {$slew > $leaf_limit_ss || $typical > $leaf_limit_tt} {
    lappend leaves $net $sinks $slew $typical
  }
}
foreach {net sinks slew typical} $leaves {
  puts [format "route eco: clock leaf %s %.1f ps at SS, %.1f ps at TT, %d registers" [$net getName] $slew $typical [llength $sinks]]
  split_net $net $sinks leaf_split CLOCK {}
}

# every other cell keeps its place
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved_insts $inst] < 0} {
    lappend unlocked $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {20 10}
check_placement -verbose
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}

# setup in the functional mode through the shift pass's buffers, on estimated wires for the new nets
foreach name [lsort -unique $cells] {
  set inst [$block findInst $name]
  if {![string match *_hold_* $name]} continue
  set path [find_timing_paths -path_delay max -through [get_pins $name/Y]]
  if {[llength $path]} {
    puts [format "route eco: %s functional setup %.1f ps" $name [get_property $path slack]]
  }
}
report_worst_slack -max > $eco_dir/report/timing_after.txt

set stream [open $eco_dir/report/6_1_eco_cells.txt w]
puts $stream [join [lsort -unique $cells] "\n"]
close $stream
set stream [open $eco_dir/report/6_1_eco_nets.txt w]
puts $stream [join [lsort -unique $nets] "\n"]
close $stream
write_db $eco_dir/6_1_eco.odb
puts "route eco: [llength [lsort -unique $cells]] cells placed or moved, [llength [lsort -unique $nets]] nets to route"
