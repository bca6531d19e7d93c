# Clock arrival of the top's register groups on clk_core, at one corner a session (sta).
# A group is the registers behind one clock gate, or, for registers behind no gate, behind one tap
# (clock_tap_u_partN_gates or _registers) or the root. The tree balances each group at SS only, so this
# reports the mean arrival of every group and the spread of the means at the corner given.
# Inputs: CLOCK_GROUPS_CORNER (slow or fast), CLOCK_GROUPS_OUT, the top's netlist without fill and taps
# (FLAT_TOP_NETLIST), its SPEF (FLAT_TOP_SPEF), the partition's view folder (CLOCK_GROUPS_VIEWS) and the
# functional SDC (FLAT_SDC).
set corner $::env(CLOCK_GROUPS_CORNER)
set out $::env(CLOCK_GROUPS_OUT)

proc fail {message} {
  puts "CLOCK GROUPS FAIL $::corner: $message"
  exit 1
}

switch $corner {
  slow { set libraries $::env(SLOW_LIBS) }
  fast { set libraries $::env(FAST_LIBS) }
  default { fail "no corner $corner" }
}
set view $::env(CLOCK_GROUPS_VIEWS)/urc_part_$corner.lib
foreach path [list $view $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)] {
  if {![file isfile $path]} {
    fail "no file $path"
  }
}
suppress_msg 1212
foreach library [concat $libraries $::env(MACRO_LIBS) $view] {
  read_liberty $library
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design urc_top
read_spef $::env(FLAT_TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# the group of a register clock pin: walk up the clock net through buffers and inverters
proc group_of {pin} {
  for {set hop 0} {$hop < 64} {incr hop} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return ""
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
      return root
    }
    set driver [lindex $drivers 0]
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set type [get_property $cell ref_name]
    if {[string match ICG* $type]} {
      return $name
    }
    if {[regexp {^clock_tap_u_part\d_(gates|registers)$} $name]} {
      return $name
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return ""
    }
    set pin [lindex $inputs 0]
  }
  return ""
}

set groups {}
set lost 0
dict for {pin corners} [dict get [::clock_arrival::latencies [list urc_part]] clk_core] {
  set group [group_of $pin]
  if {$group eq ""} {
    incr lost
    continue
  }
  dict lappend groups $group [expr {[lindex [dict values $corners] 0] * 1e12}]
}
if {[dict size $groups] == 0} {
  fail "no register of clk_core found behind a gate, a tap or the root"
}
if {$lost} {
  fail "$lost register clock pins lead to no gate, tap or root"
}

set stream [open $out w]
set gate_means {}
set all_means {}
foreach group [lsort [dict keys $groups]] {
  set times [dict get $groups $group]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend all_means $mean
  if {![string match clock_tap_* $group] && $group ne "root"} {
    lappend gate_means $mean
  }
  puts $stream [format "%-60s %5d registers, mean %.1f ps, %.1f to %.1f ps" $group [llength $times] $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
close $stream
puts [format "CLOCK GROUPS %s: %d groups, means %.1f to %.1f ps (spread %.1f ps); %d gate groups, %.1f to %.1f ps (spread %.1f ps); groups in %s" \
  $corner [llength $all_means] [tcl::mathfunc::min {*}$all_means] [tcl::mathfunc::max {*}$all_means] \
  [expr {[tcl::mathfunc::max {*}$all_means] - [tcl::mathfunc::min {*}$all_means]}] \
  [llength $gate_means] [tcl::mathfunc::min {*}$gate_means] [tcl::mathfunc::max {*}$gate_means] \
  [expr {[tcl::mathfunc::max {*}$gate_means] - [tcl::mathfunc::min {*}$gate_means]}] $out]
