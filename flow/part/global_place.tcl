set input_db 3_pdn.odb
source flow/common/load.tcl

# timing-driven global placement, with the ports' buffers placed at their pins
buffer_ports -inputs -outputs
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
write_db $part_dir/4_1_global_place.odb
