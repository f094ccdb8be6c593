module btu_straddle_chain #(
  parameter int ENTRY_BITS = 237
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [7:0]            str_valid,
  output logic [7:0]            str_ready,
  input  logic [2047:0]         str_data,
  output logic                  push_valid,
  input  logic                  push_ready,
  output logic [ENTRY_BITS-1:0] push_data,
  output logic                  busy
);

  // column merges, tile k (north) and tile k+4 (south)
  logic [3:0]                  column_valid;
  logic [3:0]                  column_ready;
  logic [3:0][ENTRY_BITS-1:0]  column_data;

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [1:0][ENTRY_BITS-1:0] tile_data;
    logic [1:0]                 tile_ready;

    assign tile_data[0] = str_data[256*column +: ENTRY_BITS];
    assign tile_data[1] = str_data[256*(column+4) +: ENTRY_BITS];
    assign str_ready[column] = tile_ready[0];
    assign str_ready[column+4] = tile_ready[1];

    btu_straddle_merge #(.ENTRY_BITS(ENTRY_BITS)) u_merge (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  ({str_valid[column+4], str_valid[column]}),
      .in_ready  (tile_ready),
      .in_data   (tile_data),
      .out_valid (column_valid[column]),
      .out_ready (column_ready[column]),
      .out_data  (column_data[column])
    );
  end

  // column 0 joins column 1, column 3 joins column 2
  logic                  west_valid;
  logic                  west_ready;
  logic [ENTRY_BITS-1:0] west_data;
  logic                  east_valid;
  logic                  east_ready;
  logic [ENTRY_BITS-1:0] east_data;

  btu_straddle_merge #(.ENTRY_BITS(ENTRY_BITS)) u_west (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  ({column_valid[1], column_valid[0]}),
    .in_ready  ({column_ready[1], column_ready[0]}),
    .in_data   ({column_data[1], column_data[0]}),
    .out_valid (west_valid),
    .out_ready (west_ready),
    .out_data  (west_data)
  );

  btu_straddle_merge #(.ENTRY_BITS(ENTRY_BITS)) u_east (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  ({column_valid[2], column_valid[3]}),
    .in_ready  ({column_ready[2], column_ready[3]}),
    .in_data   ({column_data[2], column_data[3]}),
    .out_valid (east_valid),
    .out_ready (east_ready),
    .out_data  (east_data)
  );

  // centre merge into the queue push
  btu_straddle_merge #(.ENTRY_BITS(ENTRY_BITS)) u_centre (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  ({east_valid, west_valid}),
    .in_ready  ({east_ready, west_ready}),
    .in_data   ({east_data, west_data}),
    .out_valid (push_valid),
    .out_ready (push_ready),
    .out_data  (push_data)
  );

  assign busy = (column_valid != 4'd0) || west_valid || east_valid || push_valid;

endmodule
