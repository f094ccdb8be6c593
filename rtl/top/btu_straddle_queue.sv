module btu_straddle_queue #(
  parameter int ENTRY_BITS = 237
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  push_valid,
  output logic                  push_ready,
  input  logic [ENTRY_BITS-1:0] push_data,
  input  logic                  pop_request,
  output logic                  empty,
  output logic                  pop_pending,
  output logic                  entry_valid,
  output logic [ENTRY_BITS-1:0] entry_data,
  input  logic                  test_active,
  input  logic                  test_ce,
  input  logic                  test_we,
  input  logic [5:0]            test_addr,
  input  logic [255:0]          test_wd,
  output logic [255:0]          test_rd
);

  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] count;
  logic       full;
  logic       push;
  logic       pop;
  logic       pop_delayed;

  // a pop takes the port and the push waits
  assign empty = count == 7'd0;
  assign full = count == 7'd64;
  assign pop = pop_request && !empty;
  assign push_ready = !full && !pop;
  assign push = push_valid && push_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      count <= 7'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 6'd1;
      if (pop)
        read_pointer <= read_pointer + 6'd1;
      if (push && !pop)
        count <= count + 7'd1;
      else if (pop && !push)
        count <= count - 7'd1;
    end
  end

  // read data reaches rd two cycles after the pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_delayed <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      pop_delayed <= pop;
      entry_valid <= pop_delayed;
    end
  end

  assign pop_pending = pop_delayed || entry_valid;

  logic [255:0] rd;

  btu_sram_64x256 u_queue (
    .clk         (clk),
    .ce          (pop || push),
    .we          (!pop),
    .addr        (pop ? read_pointer : write_pointer),
    .wd          ({{(256-ENTRY_BITS){1'b0}}, push_data}),
    .rd          (rd),
    .test_active (test_active),
    .test_ce     (test_ce),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wd     (test_wd)
  );

  assign entry_data = rd[ENTRY_BITS-1:0];
  assign test_rd = rd;

endmodule
