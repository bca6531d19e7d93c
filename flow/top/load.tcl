source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
set part_lib $::env(TOP_DIR)/urc_part_slow.lib
if {[file exists $part_lib]} {
  read_liberty $part_lib
}
read_db $::env(TOP_DIR)/$input_db
read_sdc $::env(TOP_FUNC_SDC)
read_sdc $::env(TOP_FLOW_SDC)
source $::env(SET_RC)
set_dont_use $::env(DONT_USE)
# Repair may size the scan flops once they are in, which the platform's list bars for synthesis.
unset_dont_use [get_lib_cells */SDFH*]
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)
