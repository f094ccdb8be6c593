create_clock -name gclk -period 943.4 [get_ports gclk]
create_clock -name fill_clk -period 1000 [get_ports fill_clk]
create_clock -name tck -period 20000 [get_ports tck]

# scan_en and test_mode are left free here, so repair also sees the shift paths and the reset bypass

source [file join [file dirname [info script]] btu_top_io.sdc]
