set part_dir $::env(PART_DIR)
set_thread_count $::env(THREADS)

# slow corner for setup, fast for hold; the SRAM views are typical and serve both
suppress_message STA 1212
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $part_dir/$input_db
read_sdc $::env(FUNC_SDC)
source $::env(SET_RC)
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
set_dont_use $::env(DONT_USE)

# the delay cells serve hold repair, where one replaces three or four buffers
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
