create_clock -name gclk -period 943.4 [get_ports gclk]
create_clock -name fill_clk -period 1000 [get_ports fill_clk]
create_clock -name tck -period 20000 [get_ports tck]

# memory test runs at speed with scan off and the reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
# scan shift is off while the memory test runs
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] btu_top_io.sdc]
source [file join [file dirname [info script]] btu_top_drive.sdc]

# scan outputs
# the tester reads scan_out only while shifting, which the shift mode times at 10 ns.
# Here they carry the last flop of each chain, so only their hold check is kept.
set_false_path -setup -to [get_ports scan_out*]
