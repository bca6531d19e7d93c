# functional mode of urc_part, in ps and fF

# clock
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# test pins are held low in this mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# link ports, budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set link_inputs [get_ports {ul_valid ul_last ul_data[*] re_ready cfg_valid cfg_data[*]}]
set link_outputs [get_ports {ul_ready re_valid re_last re_data[*] re_symbol[*] re_sc[*] cfg_ready cfg_rvalid cfg_rdata[*]}]
set_input_delay {*}$outside -max 560 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 560 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# The reset port only clears the two flops of the reset synchronizer, asynchronously.
# Its assertion must reach them within one cycle, and its release is retimed by the synchronizer, so hold is not checked.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# chain ports, which carry no data while scan_en is low
set chain_inputs [get_ports {scan_in[*]}]
set chain_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 560 $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs

# The lockup latches open on the falling edge, so scan_out has half a cycle less than a link output.
set_output_delay {*}$outside -max 300 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# on-chip variation, and more on the typical-only SRAM views
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]
