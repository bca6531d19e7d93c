# usage: openroad -exit -no_init scripts/check_targets.tcl, with TARGET_DB and optionally TARGET_SPEF
set failures 0
proc check {condition message} {
  global failures
  set ok [uplevel 1 [list expr $condition]]
  puts "[expr {$ok ? {ok  } : {FAIL}}] $message"
  if {!$ok} {
    incr failures
  }
}

suppress_message STA 1212
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(TARGET_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
if {[info exists ::env(TARGET_SPEF)] && $::env(TARGET_SPEF) ne ""} {
  read_spef -corner slow $::env(TARGET_SPEF)
  read_spef -corner fast $::env(TARGET_SPEF)
} else {
  source $::env(SET_RC)
  estimate_parasitics -placement
  puts "note parasitics estimated from placement"
}

# cells and threshold flavours, fill and taps apart
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
check {$cells > 0} "cells counted: $cells"
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
check {$share <= 32.0} [format "SLVT share %.1f%% of %d cells, at most 32%%" $share $cells]

# die shape
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
check {abs($ratio - 1.3) <= 0.013} [format "die %.2f x %.2f um, aspect %.3f, 1.3 within 1%%" \
  [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}] $ratio]

# insertion delay and the registers at the link ports against the mean arrival
set link_inputs [get_ports {ul_valid ul_last ul_data[*] re_ready cfg_valid cfg_data[*]}]
set link_outputs [get_ports {ul_ready re_valid re_last re_data[*] re_symbol[*] re_sc[*] cfg_ready cfg_rvalid cfg_rdata[*]}]
set port_registers {}
foreach path [find_timing_paths -from $link_inputs -group_path_count 5000 -endpoint_path_count 1] {
  lappend port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
foreach path [find_timing_paths -to $link_outputs -group_path_count 5000 -endpoint_path_count 1] {
  lappend port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
}
set port_registers [lsort -unique $port_registers]
check {[llength $port_registers] > 0} "registers at the link ports: [llength $port_registers]"

set latencies [dict get [::clock_arrival::latencies] clk_core]
check {[dict size $latencies] > 0} "registers on the tree: [dict size $latencies]"
foreach corner {slow fast} {
  set times {}
  set ports {}
  dict for {pin corners} $latencies {
    set time [expr {[dict get $corners $corner] * 1e12}]
    lappend times $time
    if {[get_full_name [$pin instance]] in $port_registers} {
      lappend ports $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "note %s insertion delay: mean %.1f ps, %.1f to %.1f ps, spread %.1f ps" $corner $mean $low $high [expr {$high - $low}]]
  set early [expr {[tcl::mathfunc::min {*}$ports] - $mean}]
  set late [expr {[tcl::mathfunc::max {*}$ports] - $mean}]
  check {max(-$early, $late) <= 30.0} [format "%s port registers %.1f to %.1f ps from the mean, within 30 ps" $corner $early $late]
}

if {$failures} {
  puts "targets: $failures failed"
  exit 1
}
puts "targets: all passed"
