package btu_sram_fault_pkg;

  bit fault_enable = 1'b0;
  string fault_instance = "";
  bit [5:0] fault_address = 6'd0;
  bit [7:0] fault_bit = 8'd0;
  bit fault_value = 1'b0;

endpackage
