set top_dir $::env(TOP_DIR)

# the partition's netlist and parasitics, timed as its own sign-off times it
suppress_msg 1212
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
read_verilog $top_dir/urc_part.v
link_design urc_part
read_spef -corner slow $top_dir/urc_part.spef
read_spef -corner fast $top_dir/urc_part.spef
set ::clock_tree_built 1
read_sdc $top_dir/urc_part_view.sdc

# The partition's port budgets count from the mean arrival over its registers, so that mean is the
# insertion delay that the top's own registers are balanced to.
set result [open $top_dir/urc_part_insertion.txt w]
foreach corner {slow fast} {
  set mean [mean_clock_arrival clk_core $corner]
  puts [format "partition insertion delay %s %.1f ps" $corner $mean]
  puts $result [format "%s %.1f" $corner $mean]
}
close $result
