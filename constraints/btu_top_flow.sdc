create_clock -name gclk -period 943.4 [get_ports gclk]
create_clock -name fill_clk -period 1000 [get_ports fill_clk]
create_clock -name tck -period 20000 [get_ports tck]

# scan_en and test_mode are left free here, so repair also sees the shift paths and the reset bypass

source [file join [file dirname [info script]] btu_top_io.sdc]
source [file join [file dirname [info script]] btu_top_drive.sdc]

# scan enable of the fill chain
# scan_en also reaches the fill stages, which shift on fill_clk. Here, where scan_en is
# free, it gets a fill_clk arrival for those flops, and its gclk arrival is kept from
# them, because gclk and fill_clk are asynchronous and no mode times scan_en across them.
set_input_delay {*}$fill_outside -max 380 -add_delay [get_ports scan_en]
set_input_delay {*}$fill_outside -min 0 -add_delay [get_ports scan_en]
# scan_en launched on gclk is not a fill_clk path, see above
set_false_path -from [get_clocks gclk] -through [get_ports scan_en] -to [get_clocks fill_clk]
# scan_en launched on fill_clk is not a gclk path, see above
set_false_path -from [get_clocks fill_clk] -through [get_ports scan_en] -to [get_clocks gclk]

# scan enable and scan outputs
# scan_en changes, and the tester reads scan_out, only in scan shift, where gclk and
# fill_clk run at 10 ns, so these paths get ten periods of the functional clocks
set_multicycle_path -setup 10 -from [get_ports scan_en]
# scan enable timing, see above
set_multicycle_path -hold 9 -from [get_ports scan_en]
# scan output timing, see above
set_multicycle_path -setup 10 -to [get_ports scan_out*]
# scan output timing, see above
set_multicycle_path -hold 9 -to [get_ports scan_out*]
