create_clock -name gclk -period 943.4 [get_ports clk]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

source constraints/btu_tile_drive.sdc
source constraints/btu_tile_ports.sdc
