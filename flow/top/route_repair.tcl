set input_db 6_2_route.odb
source flow/top/load_corners.tcl
set_thread_count $::env(TOP_ROUTE_THREADS)
set block [ord::get_db_block]

# Timing on the routed wires, extracted in a session of its own, because extraction drops the router's
# patches. Run 082 went from a hold slack of +8.8 ps on global-route parasitics to -14.6 ps at the fast corner
# once extracted (g_feed[1] comb_data into u_merge high_data), and from -11.8 ps to -135.6 ps of setup at the
# slow corner, so the last repair is made on these parasitics. Every change here swaps a cell for its twin of
# another threshold, which has the same outline and pins, so the routed wires stay as they are.
read_spef -corner slow $top_dir/6_2_route.spef
read_spef -corner fast $top_dir/6_2_route.spef
set ::clock_tree_built 1
proc report_slack {file} {
  read_sdc $::env(TOP_FUNC_SDC)
  report_worst_slack -max > $file
  report_tns >> $file
  read_sdc $::env(TOP_FLOW_SDC)
  report_worst_slack -min >> $file
}
report_slack $report_dir/6_3_before_repair.txt

# Setup: gates of the failing paths move to SLVT, which keeps their outline and pins. The clock tree's
# cells stay as they are, since the tree was balanced with them.
read_sdc $::env(TOP_FUNC_SDC)
set swapped 0
for {set pass 1} {$pass <= 20} {incr pass} {
  set progress 0
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set best ""
    set best_delay 0
    set previous 0
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      set delay [expr {$arrival - $previous}]
      set previous $arrival
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      if {[catch {sta::sta_to_db_pin $pin} db_pin] || $db_pin eq "NULL"} continue
      set inst [$db_pin getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} continue
      if {[string match *DFF* $master] || [string match SDF* $master] || [string match ICG* $master]} continue
      if {$delay > $best_delay && [[ord::get_db] findMaster ${stem}SL] ne "NULL"} {
        set best $inst
        set best_delay $delay
        set best_master ${stem}SL
      }
    }
    if {$best eq ""} continue
    replace_cell [$best getName] $best_master
    incr swapped
    incr progress
  }
  if {$progress == 0} break
}
puts "route repair: gates moved to SLVT $swapped"

# Slew: a net that crosses a partition can have no repeater over it, so the driver of a pin over the limit
# moves to SLVT as well. In run 082 the feed wires over W4 with a BUFx16f in RVT came to 326 to 332 ps at the
# slow corner, against 320.
report_check_types -max_slew -violators > $report_dir/6_3_slew_before.txt
set slew_file [open $report_dir/6_3_slew_before.txt]
set slew_swapped 0
while {[gets $slew_file line] >= 0} {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin_name]} continue
  set pins [get_pins -quiet $pin_name]
  if {[llength $pins] == 0} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction==output"] {
    if {[catch {sta::sta_to_db_pin $driver} db_pin] || $db_pin eq "NULL"} continue
    set inst [$db_pin getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} continue
    if {[string match SDF* $master] || [string match ICG* $master] || [[ord::get_db] findMaster ${stem}SL] eq "NULL"} continue
    replace_cell [$inst getName] ${stem}SL
    incr slew_swapped
  }
}
close $slew_file
puts "route repair: slew drivers moved to SLVT $slew_swapped"

# Hold with the test pins free, so that the shift paths are judged as well: a gate on a failing path moves
# to a slower threshold (SLVT to LVT, LVT to RVT) while the setup slack through it stays above 5 ps. No cell is
# added, so the routing stays as it is. A repair with delay cells, routed again incrementally, did place 25
# cells on run 082's routed database, but the detailed router's first pass over the whole die took 35
# minutes and left 81 violations, so it is not part of the flow.
read_sdc $::env(TOP_FLOW_SDC)
set slower [dict create SL L L R]
# A path is mended up to a margin of 2 ps, since the launch register's swap alone took run 088's one miss from
# -1.3 ps to +0.2 ps.
set hold_margin 2
set hold_swapped 0
set hold_reverted 0
set kept {}
for {set pass 1} {$pass <= 10} {incr pass} {
  # one gate a failing path, chosen before any change, since a change makes the paths stale
  # A path with no gate to slow down, such as a scan hop from one register's output straight into the next
  # one's scan input, slows down its launch register instead: the register's twin of the slower threshold has
  # the same outline and pins and a longer clock-to-output delay. In run 088 the one hold miss left at FF
  # (-1.3 ps) was such a hop, from u_merge/g_pair[1].high_data[46] into g_pair[2].low_data[61].
  set candidates {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin] {
    set launch ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      if {[catch {sta::sta_to_db_pin $pin} db_pin] || $db_pin eq "NULL"} continue
      set inst [$db_pin getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [lsearch -exact $kept [$inst getName]] >= 0} continue
      if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavour]} continue
      if {[string match ICG* $master] || [[ord::get_db] findMaster ${stem}[dict get $slower $flavour]] eq "NULL"} continue
      set swap [list [[$db_pin getMTerm] getName] $master ${stem}[dict get $slower $flavour]]
      if {[string match *DFF* $master] || [string match SDF* $master]} {
        if {$launch eq ""} {
          set launch [list [$inst getName] $swap]
        }
        continue
      }
      dict set candidates [$inst getName] $swap
      set launch ""
      break
    }
    if {$launch ne ""} {
      dict set candidates {*}$launch
    }
  }
  if {[dict size $candidates] == 0} break
  dict for {name swap} $candidates {
    lassign $swap output master target
    replace_cell $name $target
    if {[get_property [get_pins $name/$output] slack_max] < 5} {
      replace_cell $name $master
      lappend kept $name
      incr hold_reverted
    } else {
      incr hold_swapped
    }
  }
}
puts "route repair: hold gates and launch registers moved to a slower threshold $hold_swapped, kept for setup $hold_reverted"
write_db $top_dir/6_3_route_repair.odb
report_slack $report_dir/6_3_after_repair.txt
