module btu_skid_buffer #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 2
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

  localparam int INDEX_BITS = DEPTH > 2 ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [INDEX_BITS-1:0]     write_pointer;
  logic [INDEX_BITS-1:0]     read_pointer;
  logic [COUNT_BITS-1:0]     occupancy;
  logic [COUNT_BITS-1:0]     occupancy_next;
  logic                      full;
  logic                      push;
  logic                      pop;
  logic [DEPTH-1:0]          entry_write;
  logic [DEPTH-1:0]          entry_clk;
  logic [DEPTH-1:0][WIDTH-1:0] entry_data;

  // ready depends on registers alone
  assign in_ready = in_enable & ~full;
  assign out_valid = occupancy != '0;
  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  always_comb begin
    occupancy_next = occupancy;
    if (push && !pop)
      occupancy_next = occupancy + 1'b1;
    else if (pop && !push)
      occupancy_next = occupancy - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      full <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer == INDEX_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer == INDEX_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      occupancy <= occupancy_next;
      full <= occupancy_next == COUNT_BITS'(DEPTH);
    end
  end

  // entry storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    assign entry_write[entry] = push & (write_pointer == INDEX_BITS'(entry));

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

  always_comb begin
    out_data = entry_data[0];
    for (int entry = 1; entry < DEPTH; entry++)
      if (read_pointer == INDEX_BITS'(entry))
        out_data = entry_data[entry];
  end

endmodule
