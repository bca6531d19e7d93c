set input_db 3_place.odb
source flow/top/load_corners.tcl
set block [ord::get_db_block]

# every sink of the core clock leaves the port, which now drives the trunk's root alone
set port [$block findBTerm clk_core]
set port_net [$port getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend sinks $iterm
    }
    $iterm disconnect
  }
}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getName]
  }
}
set partition_net [odb::dbNet_create $block clock_partitions]
$partition_net setSigType CLOCK
set partition_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clock_partition_root]
[$partition_root findITerm A] connect $port_net
[$partition_root findITerm Y] connect $partition_net
set port_box [$port getBBox]
$partition_root setLocation [expr {[$port_box xMax] + 2 * [$block getDbUnitsPerMicron]}] [$port_box yMin]
$partition_root setPlacementStatus PLACED

# Partition trunk, north and south along the west column from the hub, with a branch east in each
# channel that also holds a south-east partition's pin. Every partition pin gets a leaf buffer of its
# own beside it, so that each branch can be padded alone. The tree builder is not used here, because
# it takes the eight partition pins as one sink (CTS-0041).
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set channel_offset [expr {3 * $scale}]
proc place_buffer {name master x y} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}
# A net takes its driver's name with a suffix, because Yosys refuses a netlist where a cell and a wire
# share one name (the sign-off run on run 080's netlist stopped there).
proc drive {inst name} {
  global block
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# each partition's pin, and the channel point beside it
set pins {}
foreach name $partitions {
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk_core]
  lassign [$iterm getAvgXY] found x y
  set side [expr {[$inst getOrient] eq "MX" ? 1 : -1}]
  dict set pins $name [list $iterm $x [expr {$y + $side * $channel_offset}] [expr {[[$inst getBBox] xMin] == [$die xMin]}]]
}
set port_y [[[$block findBTerm clk_core] getBBox] yMin]
set root_net [$block findNet clock_partitions]

# trunk buffers at the west partitions' channels, nearest the hub first
set north {}
set south {}
dict for {name pin} $pins {
  lassign $pin iterm x y west
  if {!$west} continue
  if {$y > $port_y} {
    lappend north [list $y $name]
  } else {
    lappend south [list $y $name]
  }
}
set north [lsort -real -index 0 $north]
set south [lsort -real -decreasing -index 0 $south]
set leaves {}
foreach direction {north south} {
  set upstream $root_net
  foreach entry [set $direction] {
    lassign $entry y name
    lassign [dict get $pins $name] iterm x
    set trunk [place_buffer clock_trunk_$name BUFx12f_ASAP7_75t_L [expr {$x + 6 * $scale}] $y]
    [$trunk findITerm A] connect $upstream
    set upstream [drive $trunk clock_trunk_$name]
    set leaf [place_buffer clock_leaf_$name BUFx8_ASAP7_75t_L $x $y]
    [$leaf findITerm A] connect $upstream
    $iterm connect [drive $leaf clock_leaf_$name]
    lappend leaves $leaf

    # the south-east partition whose pin is in the same channel
    dict for {east pin} $pins {
      lassign $pin east_iterm east_x east_y east_west
      if {$east_west || abs($east_y - $y) > $scale} continue
      set branch [place_buffer clock_branch_$east BUFx12f_ASAP7_75t_L [expr {($x + $east_x) / 2}] $east_y]
      [$branch findITerm A] connect $upstream
      set east_leaf [place_buffer clock_leaf_$east BUFx8_ASAP7_75t_L $east_x $east_y]
      [$east_leaf findITerm A] connect [drive $branch clock_branch_$east]
      $east_iterm connect [drive $east_leaf clock_leaf_$east]
      lappend leaves $east_leaf
    }
  }
}
if {[llength $leaves] != [llength $partitions]} {
  error "partition trunk reaches [llength $leaves] of [llength $partitions] partitions"
}
detailed_placement -max_displacement {30 100}

# arrival at a partition pin
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
proc pin_arrival {name corner} {
  sta::worst_slack_cmd max
  set pin [get_pins $name/clk_core]
  return [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk_core $corner] * 1e12}]
}

# the trunk or branch net above each leaf, which the taps below take before the leaves are padded
set branch_nets [dict create]
foreach name $partitions {
  dict set branch_nets $name [[[$block findInst clock_leaf_$name] findITerm A] getNet]
}

# Leaves are padded towards the latest pin's arrival at the slow corner, as it stood before padding.
# A pin is padded only while it is early by more than half the buffer's own delay, so every pin ends
# within half a buffer of that target.
estimate_parasitics -placement
set step 20.0
set padding 0
set target [tcl::mathfunc::max {*}[lmap name $partitions {pin_arrival $name slow}]]
while {$padding < 96} {
  set times [dict create]
  foreach name $partitions {
    dict set times $name [pin_arrival $name slow]
  }
  set early [lmap name $partitions {expr {$target - [dict get $times $name] > 0.5 * $step ? $name : [continue]}}]
  puts [format "partition pins at the slow corner: %s" [join [lmap name $partitions {format "%s %.1f" $name [dict get $times $name]}] ", "]]
  if {![llength $early]} {
    break
  }
  foreach name $early {
    set leaf [$block findInst clock_leaf_$name]
    lassign [[$leaf findITerm A] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [get_pins clock_leaf_$name/A]] \
      -location [list [expr {double($x) / $scale}] [expr {double($y) / $scale}]] -buffer_name clock_pad_${name}_$padding
    incr padding
  }
  estimate_parasitics -placement
  set moved [lmap name $early {expr {[pin_arrival $name slow] - [dict get $times $name]}}]
  set step [expr {[tcl::mathop::+ {*}$moved] / [llength $moved]}]
}
puts "partition pins padded with $padding buffers to [format %.1f $target] ps"

# Taps for the top's own sinks. Each sink joins the branch of the partition whose leaf is nearest, above
# the leaf's pads, so the feed registers share their partition's branch. Registers and clock gates get
# taps of their own, because a gate's registers come later than its neighbours by the gate and its
# subtree, and each tap is padded alone in the next session.
set groups [dict create]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach name $partitions {
    lassign [[[$block findInst clock_leaf_$name] findITerm A] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "registers"}]
  dict lappend groups "$best $kind" $iterm
}
dict for {key members} $groups {
  lassign $key name kind
  set x 0.0
  set y 0.0
  foreach iterm $members {
    lassign [$iterm getAvgXY] found sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set count [llength $members]
  set tap [place_buffer clock_tap_${name}_$kind BUFx16f_ASAP7_75t_L [expr {$x / $count}] [expr {$y / $count}]]
  [$tap findITerm A] connect [dict get $branch_nets $name]
  set net [drive $tap clock_tap_${name}_$kind]
  foreach iterm $members {
    $iterm connect $net
  }
  puts "tap clock_tap_${name}_$kind: $count sinks"
}
detailed_placement -max_displacement {30 100}
write_db $top_dir/5_1_cts_trunk.odb
