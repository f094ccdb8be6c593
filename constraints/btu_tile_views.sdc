create_clock -name gclk -period 943.4 [get_ports clk]

# Timing views are written without driving cells, which would be counted into every arc.
# The top applies its own drivers.
source constraints/btu_tile_ports.sdc
