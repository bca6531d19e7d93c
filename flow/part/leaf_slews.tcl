# Clock slew at the slow corner on every leaf of the base's routed tree, from its extracted parasitics,
# for the eco's choice of leaves for new registers: every clock net that drives register clock pins,
# with the worst slew over those pins.
set input_db 6_final.odb
source flow/common/load_corners.tcl
read_spef -corner slow $::env(LEAF_SPEF)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out [open $::env(LEAF_SLEWS) w]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set worst -1
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] || [[$term getMTerm] getName] ne "CLK"
        || ![string match SDF* [[[$term getInst] getMaster] getName]]} continue
    set sta_pin [get_pins -quiet [[$term getInst] getName]/CLK]
    if {[llength $sta_pin] != 1} {
      error "leaf slews: no timing pin for [[$term getInst] getName]/CLK"
    }
    set worst [expr {max($worst, [get_property $sta_pin slew_max_rise], [get_property $sta_pin slew_max_fall])}]
  }
  if {$worst < 0} continue
  puts $out [format "%s %.2f" [$net getName] $worst]
  incr count
}
close $out
if {$count == 0} {
  error "leaf slews: no clock leaf found"
}
puts "leaf slews: $count leaves written to $::env(LEAF_SLEWS)"
