create_clock -name clk_core -period 941 [get_ports clk_core]
create_clock -name clk_fab -period 2500 [get_ports clk_fab]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# board side
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fab_outside [at_mean_arrival clk_fab]

# fronthaul mac
set uplane_inputs [get_ports {uplane_tvalid uplane_tdata[*] uplane_tkeep[*] uplane_tlast}]
set_input_delay {*}$core_outside -max 380 $uplane_inputs
set_input_delay {*}$core_outside -min 0 $uplane_inputs
set_output_delay {*}$core_outside -max 380 [get_ports uplane_tready]
set_output_delay {*}$core_outside -min 0 [get_ports uplane_tready]

# demapper
set dm_outputs [get_ports {dm_valid dm_data[*] dm_cell[*] dm_symbol[*] dm_sc[*] dm_last}]
set_input_delay {*}$core_outside -max 470 [get_ports dm_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dm_ready]
set_output_delay {*}$core_outside -max 470 $dm_outputs
set_output_delay {*}$core_outside -min 0 $dm_outputs

# ahb-lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fab_outside -max 1000 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 1250 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# scan ports
# The chains carry nothing in this mode, so no part of the period is given outside.
set_input_delay {*}$core_outside -max 0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# resets
# Both resets assert asynchronously and release through two-stage synchronizers, the core reset again in
# every partition, so the ports are bounded for release and left without a removal check.
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 2500 -from [get_ports rst_fab_n]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]
