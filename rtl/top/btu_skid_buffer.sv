module btu_skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic                  write_pointer;
  logic                  read_pointer;
  logic [1:0]            occupancy;
  logic                  push;
  logic                  pop;
  logic [1:0]            entry_write;
  logic [1:0]            entry_clk;
  logic [1:0][WIDTH-1:0] entry_data;

  // ready depends on registers alone
  assign in_ready = in_enable & ~occupancy[1];
  assign out_valid = occupancy != 2'd0;
  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      occupancy <= 2'd0;
    end else begin
      if (push)
        write_pointer <= ~write_pointer;
      if (pop)
        read_pointer <= ~read_pointer;
      if (push && !pop)
        occupancy <= occupancy + 2'd1;
      else if (pop && !push)
        occupancy <= occupancy - 2'd1;
    end
  end

  // entry storage
  assign entry_write[0] = push & ~write_pointer;
  assign entry_write[1] = push & write_pointer;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    btu_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_write[entry]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      entry_data[entry] <= in_data;
    end
  end

  assign out_data = read_pointer ? entry_data[1] : entry_data[0];

endmodule
