# The partition's two-corner session serves the top, with the top's folder, constraints and threads,
# and the partition's view of each corner among that corner's libraries.
set ::env(PART_DIR) $::env(TOP_DIR)
set ::env(THREADS) $::env(TOP_THREADS)
set ::env(FUNC_SDC) $::env(TOP_FUNC_SDC)
set ::env(SLOW_LIBS) [concat $::env(SLOW_LIBS) $::env(TOP_DIR)/urc_part_slow.lib]
set ::env(FAST_LIBS) [concat $::env(FAST_LIBS) $::env(TOP_DIR)/urc_part_fast.lib]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/common/load_corners.tcl
set top_dir $::env(TOP_DIR)
set report_dir $top_dir/report

# top layers: signals to M7, the clock on M4 to M7, where its trunk crosses the partitions on M7
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)
set_global_routing_layer_adjustment $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) 0.25

# The tree runs on M4 to M7, so every stage estimates it with M5's resistance and not with the platform's
# 51 ohm/um, which the balancing would not match.
set_wire_rc -clock -layer M5
unset_dont_use [get_lib_cells */SDFH*]

# The partition's fast view keeps one clock-to-output table an arc, the latest, and in run 099 flat timing
# reached u_part4's re_data[60] 16.5 ps (6.8%) before the view did. Hold repair therefore takes every arc
# of the partitions 8% early. The sign-off constraints read the views as they are.
set_timing_derate -early -cell_delay 0.92 [get_cells u_part*]
