sim/btu_sram_fault_pkg.sv
sim/fakeram7_64x256.sv
tb/btu_ref_pkg.sv
tb/btu_stimulus_pkg.sv
tests/ceiling/btu_ceiling_tb.sv
