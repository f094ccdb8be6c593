create_clock -name gclk -period 10000 [get_ports clk]

# scan shift mode holds the enable high so that every flop reads its scan input
set_case_analysis 1 [get_ports scan_en]

source constraints/btu_tile_drive.sdc
source constraints/btu_tile_ports.sdc
