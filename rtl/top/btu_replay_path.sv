module btu_replay_path (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [7:0]    str_valid,
  output logic [7:0]    str_ready,
  input  logic [2047:0] str_data,
  input  logic          mirror_wr_valid,
  output logic          mirror_wr_ready,
  input  logic [5:0]    mirror_wr_addr,
  input  logic [255:0]  mirror_wr_data,
  output logic          rp_valid,
  input  logic          rp_ready,
  output logic [1:0]    rp_column,
  output logic [1:0]    rp_gen,
  output logic [63:0]   rp_data,
  output logic          busy,
  input  logic          test_active,
  input  logic          test_mirror_ce,
  input  logic          test_mirror_we,
  input  logic [5:0]    test_mirror_addr,
  input  logic [255:0]  test_mirror_wd,
  output logic [255:0]  test_mirror_rd,
  input  logic          test_queue_ce,
  input  logic          test_queue_we,
  input  logic [5:0]    test_queue_addr,
  input  logic [255:0]  test_queue_wd,
  output logic [255:0]  test_queue_rd
);

  // bits 255:237 of an entry are zero and are not carried
  localparam int ENTRY_BITS = 237;

  logic                  push_valid;
  logic                  push_ready;
  logic [ENTRY_BITS-1:0] push_data;
  logic                  chain_busy;

  btu_straddle_chain #(.ENTRY_BITS(ENTRY_BITS)) u_straddle_chain (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .str_valid  (str_valid),
    .str_ready  (str_ready),
    .str_data   (str_data),
    .push_valid (push_valid),
    .push_ready (push_ready),
    .push_data  (push_data),
    .busy       (chain_busy)
  );

  logic                  pop_request;
  logic                  queue_empty;
  logic                  pop_pending;
  logic                  entry_valid;
  logic [ENTRY_BITS-1:0] entry_data;

  btu_straddle_queue #(.ENTRY_BITS(ENTRY_BITS)) u_straddle_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push_valid  (push_valid),
    .push_ready  (push_ready),
    .push_data   (push_data),
    .pop_request (pop_request),
    .empty       (queue_empty),
    .pop_pending (pop_pending),
    .entry_valid (entry_valid),
    .entry_data  (entry_data),
    .test_active (test_active),
    .test_ce     (test_queue_ce),
    .test_we     (test_queue_we),
    .test_addr   (test_queue_addr),
    .test_wd     (test_queue_wd),
    .test_rd     (test_queue_rd)
  );

  logic         mirror_read;
  logic [5:0]   mirror_read_addr;
  logic [255:0] ray_data;

  btu_ray_mirror u_ray_mirror (
    .clk         (clk),
    .read        (mirror_read),
    .read_addr   (mirror_read_addr),
    .ray_data    (ray_data),
    .write_valid (mirror_wr_valid),
    .write_ready (mirror_wr_ready),
    .write_addr  (mirror_wr_addr),
    .write_data  (mirror_wr_data),
    .test_active (test_active),
    .test_ce     (test_mirror_ce),
    .test_we     (test_mirror_we),
    .test_addr   (test_mirror_addr),
    .test_wd     (test_mirror_wd),
    .test_rd     (test_mirror_rd)
  );

  logic replay_busy;

  btu_replay #(.ENTRY_BITS(ENTRY_BITS)) u_replay (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .pop_request      (pop_request),
    .pop_pending      (pop_pending),
    .entry_valid      (entry_valid),
    .entry_data       (entry_data),
    .mirror_read      (mirror_read),
    .mirror_read_addr (mirror_read_addr),
    .ray_data         (ray_data),
    .rp_valid         (rp_valid),
    .rp_ready         (rp_ready),
    .rp_column        (rp_column),
    .rp_gen           (rp_gen),
    .rp_data          (rp_data),
    .busy             (replay_busy)
  );

  assign busy = chain_busy || !queue_empty || pop_pending || replay_busy;

endmodule
