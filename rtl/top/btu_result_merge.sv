module btu_result_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             port_open,
  input  logic             replay_valid,
  output logic             replay_ready,
  input  logic [1:0]       replay_gen,
  input  logic [63:0]      replay_data,
  input  logic [1:0]       tile_result_valid,
  output logic [1:0]       tile_result_ready,
  input  logic [1:0][1:0]  tile_result_gen,
  input  logic [1:0][63:0] tile_result_data,
  output logic             result_valid,
  input  logic             result_ready,
  output logic [63:0]      result_data,
  output logic             retire_valid,
  output logic [1:0]       retire_slot,
  output logic [1:0]       retire_gen
);

  logic [1:0]       hold_valid;
  logic [1:0]       hold_take;
  logic [1:0][65:0] hold;
  logic             turn;
  logic             first_tile;
  logic             space;
  logic             merged_valid;
  logic [65:0]      merged;
  logic             push;
  logic             pop;
  logic             out_valid;
  logic             out_load;
  logic             out_from_merge;
  logic             out_from_spare;
  logic             out_clk;
  logic [65:0]      out;
  logic             spare_valid;
  logic             spare_load;
  logic             spare_clk;
  logic [65:0]      spare;

  // The backlog that re-test results leave is held here, not in the tiles'
  // stores, until the gap of a later straddling node clears it. Three entries
  // a tile hold the backlog at the re-test's ceiling; the fourth covers the cycle
  // after a full hold's pop, in which its registered in_ready is still low.
  for (genvar tile = 0; tile < 2; tile++) begin : g_hold
    btu_skid_buffer #(.WIDTH(66), .DEPTH(4)) u_hold (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .in_enable(1'b1),
      .in_valid (tile_result_valid[tile]),
      .in_ready (tile_result_ready[tile]),
      .in_data  ({tile_result_gen[tile], tile_result_data[tile]}),
      .out_valid(hold_valid[tile]),
      .out_ready(hold_take[tile]),
      .out_data (hold[tile])
    );
  end

  // re-test first, then the two tiles in turn, which shares the backlog
  assign first_tile = hold_valid[1] & (turn | ~hold_valid[0]);
  assign replay_ready = space;
  assign hold_take[0] = space & ~replay_valid & hold_valid[0] & ~first_tile;
  assign hold_take[1] = space & ~replay_valid & first_tile;
  assign merged_valid = replay_valid | hold_valid[0] | hold_valid[1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      turn <= 1'b0;
    else if (hold_take[0])
      turn <= 1'b1;
    else if (hold_take[1])
      turn <= 1'b0;
  end

  always_comb begin
    if (replay_valid)
      merged = {replay_gen, replay_data};
    else if (first_tile)
      merged = hold[1];
    else
      merged = hold[0];
  end

  // Output stage with a spare register, so result_ready reaches registers only
  // and the port is driven straight from flops.
  assign space = ~spare_valid;
  assign push = merged_valid & space;
  assign pop = out_valid & result_ready & port_open;
  assign out_from_merge = push & (~out_valid | pop);
  assign out_from_spare = pop & spare_valid;
  assign out_load = out_from_merge | out_from_spare;
  assign spare_load = push & out_valid & ~pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_load)
        out_valid <= 1'b1;
      else if (pop)
        out_valid <= 1'b0;
      if (spare_load)
        spare_valid <= 1'b1;
      else if (out_from_spare)
        spare_valid <= 1'b0;
    end
  end

  btu_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (spare_valid)
      out <= spare;
    else
      out <= merged;
  end

  btu_clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (spare_load),
    .test_enable(scan_en),
    .gated_clk  (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= merged;
  end

  assign result_valid = out_valid & port_open;
  assign result_data = out[63:0];

  // count falls when the port transfers
  assign retire_valid = result_valid & result_ready;
  assign retire_slot = out[61:60];
  assign retire_gen = out[65:64];

endmodule
