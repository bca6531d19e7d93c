set eco_dir $::env(ROUTE_ECO_DIR)
set mode $::env(ROUTE_ECO_MODE)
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

# Data slew: a driver over the limit at SS moves to SLVT, which keeps its outline and pins. In run 100 a
# hold buffer (HB4xp67, RVT) drove two sample bank registers across the SRAM column at 341.5 ps.
report_check_types -max_slew -violators > $eco_dir/report/slew_before.txt
set stream [open $eco_dir/report/slew_before.txt]
set slew_report [read $stream]
close $stream
foreach {_ pin_name} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slew_report] {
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

# Clock slew: the limit is 60 ps at TT, which the flow does not load. In run 100 a leaf of 67.6 ps at SS
# read 62.9 ps at TT and one of 63.3 ps read about 60 ps, so a leaf over 60 ps at SS has its driver, and
# the tree's dummy loads beside it, moved to the middle of its registers. The store stage's leaf had its
# driver 45 um from its twelve registers, beside the gate's other branch, and a stronger driver took it
# only to 59.9 ps at TT, since the wire sets the slew. Moved, it read 13.8 ps at TT.
set leaf_limit 60.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  set dummies {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal]} {
      set driver $inst
    } elseif {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } elseif {[[$term getMTerm] getName] eq "CLK"} {
      lappend sinks $term
    }
  }
  if {$driver eq "" || [llength $sinks] == 0 || ![string match BUF* [[$driver getMaster] getName]]} continue
  set slew 0
  set x 0
  set y 0
  foreach term $sinks {
    set pin [get_pins [[$term getInst] getName]/CLK]
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lassign [[$term getInst] getLocation] sx sy
    set x [expr {$x + $sx}]
    set y [expr {$y + $sy}]
  }
  if {$slew <= $leaf_limit} continue
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  foreach inst [concat [list $driver] $dummies] {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    lappend moved_insts $inst
    lappend cells [$inst getName]
    lappend nets {*}[signal_nets $inst]
  }
  puts [format "route eco: clock leaf %s %.1f ps at SS, %s and %d dummy loads moved to %.1f %.1f um" [$net getName] \
    $slew [$driver getName] [llength $dummies] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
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
