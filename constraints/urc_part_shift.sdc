# scan shift mode of urc_part, in ps and fF

# clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# test pins are held high in this mode
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# every other port, the reset included, is clocked by the tester
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set tester_inputs [get_ports {rst_core_n scan_in[*] ul_valid ul_last ul_data[*] re_ready cfg_valid cfg_data[*]}]
set tester_outputs [all_outputs]
set_input_delay {*}$outside -max 4000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 4000 $tester_outputs
set_output_delay {*}$outside -min 0 $tester_outputs

# With test_mode at 1 the reset port drives every synchronous reset directly and the reset
# synchronizer's output is not selected, so the release of its asynchronous clear reaches no
# register in this mode and its removal check is left out. Its recovery check stays.
set_false_path -hold -from [get_ports rst_core_n] -to [get_cells {u_reset_sync/stage1* u_reset_sync/stage2*}]

# on-chip variation, and more on the typical-only SRAM views
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]
