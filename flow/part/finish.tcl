set input_db [expr {[info exists ::env(FINAL_INPUT_DB)] ? $::env(FINAL_INPUT_DB) : "6_3_route_repair.odb"}]
source flow/common/load_corners.tcl
set report_dir $part_dir/report

# fill the empty sites in every threshold flavour, then join the new cells to the supplies
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

# the database, DEF and netlist go out before extraction, which drops the router's patches
write_db $part_dir/6_final.odb
write_def $part_dir/6_final.def
write_verilog $part_dir/6_final.v
