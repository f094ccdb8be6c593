create_clock -name gclk -period 10000 [get_ports gclk]
create_clock -name fill_clk -period 10000 [get_ports fill_clk]
create_clock -name tck -period 20000 [get_ports tck]

# scan test holds the reset synchronizers transparent
set_case_analysis 1 [get_ports test_mode]
# every scan flop shifts
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] btu_top_io.sdc]
source [file join [file dirname [info script]] btu_top_drive.sdc]
