sim/btu_sram_fault_pkg.sv
sim/fakeram7_64x256.sv
tests/reset/btu_reset_tb.sv
