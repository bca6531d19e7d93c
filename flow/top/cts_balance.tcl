set input_db 5_1_cts_trunk.odb
source flow/top/load_corners.tcl
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# trees below the taps and the clock gates, and the fabric clock's
# Synthesis leaves ICGx1 on every gate, which took 130 to 220 ps into the wire to its subtree, so every gate is
# sized to ICGx3 first. Gated nets are renamed, because the tree builder cannot find a name with escaped brackets.
set clock_nets [list [[$block findBTerm clk_fab] getNet]]
set gates 0
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    $inst swapMaster $gate_master
    set net [[$inst findITerm GCLK] getNet]
    $net rename clock_gated_$gates
    incr gates
    lappend clock_nets $net
  } elseif {[string match clock_tap_* [$inst getName]]} {
    lappend clock_nets [[$inst findITerm Y] getNet]
  }
}

# The top's flops are sparser than the partition's, where clusters of 30 sinks over 60 um left leaves with 53 fF
# and 390 ps of slew. The builder's obstruction handling is turned off, because it moved the hub's tree buffers
# off the partitions to the die's west edge and the hub's south row, which spread one tap's registers over 245 ps.
# Buffers that land on a partition are moved to the nearest rows by the legalizer instead.
clock_tree_synthesis -clk_nets [lmap net $clock_nets {$net getName}] -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 25 -no_obstruction_aware \
  -repair_clock_nets
detailed_placement -max_displacement {30 100}

# The fabric clock has too few registers for the builder to cluster them, so the H-tree's last buffers drive
# them straight. In run 088 clkbuf_3_4_0_clk_fab at (41.7, 656.6) um drove 15 registers over 54 um, and the five
# bridge registers at its far end (y = 603 um) had a clock slew of 60.9 ps at TT against the 60 ps limit. The
# registers of a fabric leaf that lie more than 30 um from its buffer get a buffer of their own among them.
# They are later than the leaf's other registers by that buffer, well within the fabric clock's port skew.
set fabric_nets [list [[$block findBTerm clk_fab] getNet]]
set fabric_splits 0
for {set index 0} {$index < [llength $fabric_nets]} {incr index} {
  set net [lindex $fabric_nets $index]
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend fabric_nets [$output getNet]
    } elseif {$driver ne ""} {
      lassign [$driver getAvgXY] found x0 y0
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $x0) + abs($y - $y0) > 30 * $scale} {
        lappend far [list $iterm $x $y]
      }
    }
  }
  if {[llength $far] > 0} {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink 1}]] / double([llength $far]) / $scale}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink 2}]] / double([llength $far]) / $scale}]
    set loads [lmap sink $far {
      set iterm [lindex $sink 0]
      get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
      -buffer_name clock_fabric_far_$fabric_splits
    puts [format "fabric leaf %s: %d registers beyond 30 um get a buffer at (%.1f, %.1f)" [$net getName] [llength $far] $x $y]
    incr fabric_splits
  }
}
detailed_placement -max_displacement {30 100}

# arrivals at the partition pins and at the registers behind each tap
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
set file [open $top_dir/urc_part_insertion.txt]
set insertion [dict create {*}[read $file]]
close $file
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getName]
  }
}
proc partition_mean {corner} {
  global partitions
  sta::worst_slack_cmd max
  set total 0.0
  foreach name $partitions {
    set pin [get_pins $name/clk_core]
    set total [expr {$total + [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk_core $corner]}]
  }
  return [expr {$total / [llength $partitions] * 1e12}]
}

# The registers fall into groups, one for each clock gate and one for the registers on a tap's own tree, and
# each group belongs to the tap above it.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set members [dict create]
set group_tap [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
  set group ""
  set driver [driver_of [[sta::sta_to_db_pin $pin] getNet]]
  while {$driver ne "" && ![string match clock_tap_* [$driver getName]]} {
    set gate [string match ICG* [[$driver getMaster] getName]]
    if {$gate && $group eq ""} {
      set group [$driver getName]
    }
    set driver [driver_of [[$driver findITerm [expr {$gate ? "CLK" : "A"}]] getNet]]
  }
  if {$driver eq ""} {
    continue
  }
  if {$group eq ""} {
    set group [$driver getName]
  }
  dict lappend members $group $pin
  dict set group_tap $group [$driver getName]
}
proc group_means {corner} {
  global members
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
  return [dict map {group pins} $members {
    expr {[tcl::mathop::+ {*}[lmap pin $pins {dict get $latencies $pin $corner}]] / [llength $pins] * 1e12}
  }]
}
proc tap_latest {means} {
  global group_tap
  set latest [dict create]
  dict for {group mean} $means {
    set tap [dict get $group_tap $group]
    if {![dict exists $latest $tap] || $mean > [dict get $latest $tap]} {
      dict set latest $tap $mean
    }
  }
  return $latest
}
proc pad {inst pin name} {
  global block scale
  lassign [[[$block findInst $inst] findITerm $pin] getAvgXY] found x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [get_pins $inst/$pin]] \
    -location [list [expr {double($x) / $scale}] [expr {double($y) / $scale}]] -buffer_name $name
}

# Every group is balanced to the partitions' registers, the partition pins' arrival plus the partition's own
# insertion delay. Where a tap's latest group is later than that, every partition leaf is padded first to
# meet the latest tap. Each tap is then padded until its latest group is on time, and each gate whose
# registers are still early is padded alone ahead of its clock pin, which also gives its enable more time.
# A tap or gate is padded only while it is early by more than half a buffer.
estimate_parasitics -placement
set step 24.0
set partition_target [expr {[tcl::mathfunc::max {*}[dict values [tap_latest [group_means slow]]]] - [dict get $insertion slow]}]
set leaf_pads 0
while {$partition_target - [partition_mean slow] > 0.5 * $step && $leaf_pads < 20} {
  set before [partition_mean slow]
  foreach name $partitions {
    pad clock_leaf_$name A clock_pad_${name}_late_$leaf_pads
  }
  incr leaf_pads
  estimate_parasitics -placement
  set step [expr {max(5.0, [partition_mean slow] - $before)}]
}
puts [format "partition leaves padded %d more, pins at %.1f ps" $leaf_pads [partition_mean slow]]
set target [expr {[partition_mean slow] + [dict get $insertion slow]}]

set padding 0
while {$padding < 400} {
  set latest [tap_latest [group_means slow]]
  set early [dict keys [dict filter $latest script {tap time} {expr {$target - $time > 0.5 * $step}}]]
  puts [format "target %.1f ps, latest group of each tap at the slow corner: %s" $target \
    [join [lmap tap [dict keys $latest] {format "%s %.1f" [string range $tap 10 end] [dict get $latest $tap]}] ", "]]
  if {![llength $early]} {
    break
  }
  foreach tap $early {
    pad $tap A clock_pad_${tap}_$padding
    incr padding
  }
  estimate_parasitics -placement
  set after [tap_latest [group_means slow]]
  set moved [lmap tap $early {expr {[dict get $after $tap] - [dict get $latest $tap]}}]
  set step [expr {max(5.0, [tcl::mathop::+ {*}$moved] / [llength $moved])}]
}
puts "taps padded with $padding buffers"

set gate_pads 0
while {$gate_pads < 1000} {
  set means [group_means slow]
  set early [dict keys [dict filter $means script {group mean} {
    expr {![string match clock_tap_* $group] && $target - $mean > 0.5 * $step}
  }]]
  if {![llength $early]} {
    break
  }
  foreach gate $early {
    pad $gate CLK clock_pad_gate_$gate_pads
    incr gate_pads
  }
  estimate_parasitics -placement
  set after [group_means slow]
  set moved [lmap gate $early {expr {[dict get $after $gate] - [dict get $means $gate]}}]
  set step [expr {max(5.0, [tcl::mathop::+ {*}$moved] / [llength $moved])}]
}
puts "gates padded with $gate_pads buffers"

# Leaves whose registers are still early are padded alone ahead of their input. Only a buffer that drives no
# other clock buffer is padded, so that no other leaf moves with it.
proc leaf_means {corner} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
  set times [dict create]
  dict for {pin corners} $latencies {
    set leaf [driver_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$leaf eq "" || [string match clock_tap_* [$leaf getName]] || [string match ICG* [[$leaf getMaster] getName]]} {
      continue
    }
    dict lappend times [$leaf getName] [dict get $corners $corner]
  }
  set means [dict create]
  dict for {leaf values} $times {
    set drives_tree 0
    foreach iterm [[[[[ord::get_db_block] findInst $leaf] findITerm Y] getNet] getITerms] {
      set output [[$iterm getInst] findITerm Y]
      if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
        set drives_tree 1
      }
    }
    if {!$drives_tree} {
      dict set means $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]
    }
  }
  return $means
}
set register_leaf_pads 0
while {$register_leaf_pads < 1000} {
  set means [leaf_means slow]
  set early [dict keys [dict filter $means script {leaf mean} {expr {$target - $mean > 0.5 * $step}}]]
  if {![llength $early]} {
    break
  }
  foreach leaf $early {
    pad $leaf A clock_pad_leaf_$register_leaf_pads
    incr register_leaf_pads
  }
  estimate_parasitics -placement
  set after [leaf_means slow]
  set moved [lmap leaf $early {expr {[dict exists $after $leaf] ? [dict get $after $leaf] - [dict get $means $leaf] : [continue]}}]
  set step [expr {max(5.0, [tcl::mathop::+ {*}$moved] / max(1, [llength $moved]))}]
}
puts "leaves padded with $register_leaf_pads buffers"
detailed_placement -max_displacement {30 100}
estimate_parasitics -placement
foreach corner {slow fast} {
  set means [group_means $corner]
  set low [tcl::mathfunc::min {*}[dict values $means]]
  set high [tcl::mathfunc::max {*}[dict values $means]]
  set reference [expr {[partition_mean $corner] + [dict get $insertion $corner]}]
  puts [format "%s: partition pins %.1f ps, partition registers %.1f ps, %d groups' registers %.1f to %.1f ps" \
    $corner [partition_mean $corner] $reference [dict size $means] $low $high]
}

report_clock_skew > $report_dir/5_2_cts_skew.txt
write_db $top_dir/5_2_cts_balance.odb
