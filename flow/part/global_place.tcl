set input_db 3_pdn.odb
source flow/common/load.tcl

# port buffers, placed at their pins
buffer_ports -inputs -outputs

# buffer_ports skips the test pins, because the functional constraints hold them constant
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# timing-driven global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# one tie cell for each load
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
write_db $part_dir/4_1_global_place.odb
