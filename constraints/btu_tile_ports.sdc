set_clock_uncertainty -setup 28 [get_clocks gclk]
set_clock_uncertainty -hold 8 [get_clocks gclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# top's merge registers, one channel away
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival gclk]

# ray channel from the column dispatch register
set ray_channel [get_ports {ray_valid ray_slot ray_data*}]
set_input_delay {*}$outside -max 330 $ray_channel
set_input_delay {*}$outside -min 0 $ray_channel
set_output_delay {*}$outside -max 330 [get_ports ray_ready]
set_output_delay {*}$outside -min 0 [get_ports ray_ready]

# node channel from the column dispatch register
set input_channel [get_ports {in_valid in_gen* in_replay_enable in_data*}]
set_input_delay {*}$outside -max 330 $input_channel
set_input_delay {*}$outside -min 0 $input_channel
set_output_delay {*}$outside -max 330 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# result channel to the column result merge
set result_channel [get_ports {res_valid res_data* res_gen*}]
set_output_delay {*}$outside -max 330 $result_channel
set_output_delay {*}$outside -min 0 $result_channel
set_input_delay {*}$outside -max 330 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

# straddle channel to the column straddle merge
set straddle_channel [get_ports {str_valid str_data*}]
set_output_delay {*}$outside -max 330 $straddle_channel
set_output_delay {*}$outside -min 0 $straddle_channel
set_input_delay {*}$outside -max 330 [get_ports str_ready]
set_input_delay {*}$outside -min 0 [get_ports str_ready]

# reset from the spine's reset registers
set_input_delay {*}$outside -max 330 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max 330 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 330 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
