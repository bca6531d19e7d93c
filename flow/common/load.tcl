set part_dir $::env(PART_DIR)
set_thread_count $::env(THREADS)

suppress_message STA 1212
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $part_dir/$input_db
read_sdc $::env(FUNC_SDC)
source $::env(SET_RC)
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
set_dont_use $::env(DONT_USE)
