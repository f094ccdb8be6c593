module btu_straddle_merge #(
  parameter int ENTRY_BITS = 237,
  parameter int LAST_BIT = 188
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            in_valid,
  output logic [1:0]            in_ready,
  input  logic [1:0][ENTRY_BITS-1:0] in_data,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [ENTRY_BITS-1:0] out_data
);

  // The stage takes an entry only while its register is empty, so every
  // ready comes from registers and no ready path runs along the spine. The
  // chain then passes one entry every two cycles within a node, and one node
  // every three cycles for single-child nodes sent back to back by one tile,
  // both well above the re-test's rate.
  logic grant;
  logic locked;
  logic load;
  logic last;

  assign in_ready[0] = !out_valid && !grant;
  assign in_ready[1] = !out_valid && grant;
  assign load = in_valid[grant] && !out_valid;
  assign last = in_data[grant][LAST_BIT];

  // grant held from the first entry of a node to its last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 1'b0;
      locked <= 1'b0;
    end else if (load) begin
      grant <= last ? !grant : grant;
      locked <= !last;
    end else if (!out_valid && !locked) begin
      grant <= !grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (load)
      out_valid <= 1'b1;
    else if (out_ready)
      out_valid <= 1'b0;
  end

  logic gated_clk;

  btu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_data <= in_data[grant];
  end

endmodule
