set input_db 6_4_route_eco.odb
source flow/top/load_corners.tcl

# The clock buffers were kept from repair since the tree, and global_connect skips such cells, which left
# their supply pins open. The tree is final here, so the mark is cleared before the supplies are joined.
foreach inst [[ord::get_db_block] getInsts] {
  $inst setDoNotTouch 0
}

# fill as in the partition, then join the new cells to the supplies
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

# the database, DEF and netlist go out before extraction, which drops the router's patches
write_db $top_dir/6_final.odb
write_def $top_dir/6_final.def
write_verilog $top_dir/6_final.v
