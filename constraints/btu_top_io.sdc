set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# the sram has a typical view only. A derate on its library cell replaces the 5% above
# rather than adding to it, so its clock to output arcs take the kit's median tt to ss and
# tt to ff ratios for sram-vt cells times that 5%. Its setup and hold times take the slow
# ratio times 5% in both directions, because a larger check is the pessimistic one and one
# file serves every corner.
set_timing_derate -cell_delay -late 1.575 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -early 0.684 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_check -late 1.575 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_check -early 1.575 [get_lib_cells */fakeram7_64x256]

source /opt/signoff/sdc.tcl

# gclk ray and node channels
set gclk_outside [at_mean_arrival gclk]
set channel_in [get_ports {ray_valid ray_config ray_id[*] ray_data[*] node*_valid node*_data[*]}]
set channel_out [get_ports {ray_ready node*_ready}]
set_input_delay {*}$gclk_outside -max 380 $channel_in
set_input_delay {*}$gclk_outside -min 0 $channel_in
set_output_delay {*}$gclk_outside -max 380 $channel_out
set_output_delay {*}$gclk_outside -min 0 $channel_out

# gclk result channels
set result_in [get_ports {result*_ready}]
set result_out [get_ports {result*_valid result*_data[*]}]
set_input_delay {*}$gclk_outside -max 425 $result_in
set_input_delay {*}$gclk_outside -min 0 $result_in
set_output_delay {*}$gclk_outside -max 425 $result_out
set_output_delay {*}$gclk_outside -min 0 $result_out

# gclk scan and test
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set test_out [get_ports {scan_out[*]}]
set_input_delay {*}$gclk_outside -max 380 $test_in
set_input_delay {*}$gclk_outside -min 0 $test_in
set_output_delay {*}$gclk_outside -max 380 $test_out
set_output_delay {*}$gclk_outside -min 0 $test_out

# fill bus
set fill_outside [at_mean_arrival fill_clk]
set fill_bus_in [get_ports {fill_in[*] scan_fill_in}]
set fill_bus_out [get_ports {fill_out[*] scan_fill_out}]
set_input_delay {*}$fill_outside -max 550 $fill_bus_in
set_input_delay {*}$fill_outside -min 0 $fill_bus_in
set_output_delay {*}$fill_outside -max 500 $fill_bus_out
set_output_delay {*}$fill_outside -min 0 $fill_bus_out

# test access port
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 6000 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 6000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# crossings between tck and gclk
# only the mbist start and done synchronizers and the status bits that done qualifies cross here, so each such path
# is held to one gclk period for a fresh level at the first stage, and its hold check is dropped
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks gclk] 943.4
set_max_delay -ignore_clock_latency -from [get_clocks gclk] -to [get_clocks tck] 943.4
# synchronized crossing, see above
set_false_path -hold -from [get_clocks tck] -to [get_clocks gclk]
# synchronized crossing, see above
set_false_path -hold -from [get_clocks gclk] -to [get_clocks tck]

# asynchronous resets
# each reset gets an arrival at its clock's edge, so the bounds below have a start.
set_input_delay 0 -clock gclk [get_ports rst_n]
set_input_delay 0 -clock tck [get_ports trst_n]
# rst_n is synchronized on both edges inside the block, so it is bounded to one gclk period and has no hold check
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 943.4
# asynchronous reset, see above
set_false_path -hold -from [get_ports rst_n]
# trst_n clears the tap at once and is released well apart from tck edges by the tester, so it is bounded to half a tck period
set_max_delay -ignore_clock_latency -from [get_ports trst_n] 10000
# asynchronous reset, see above
set_false_path -hold -from [get_ports trst_n]
