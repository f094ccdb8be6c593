module btu_top (
  input  logic         gclk,
  input  logic         rst_n,
  input  logic         fill_clk,
  input  logic         fill_rst_n,
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out,
  input  logic         scan_fill_in,
  output logic         scan_fill_out,
  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic         ray_config,
  input  logic [3:0]   ray_id,
  input  logic [255:0] ray_data,
  input  logic         node0_valid,
  output logic         node0_ready,
  input  logic [319:0] node0_data,
  input  logic         node1_valid,
  output logic         node1_ready,
  input  logic [319:0] node1_data,
  input  logic         node2_valid,
  output logic         node2_ready,
  input  logic [319:0] node2_data,
  input  logic         node3_valid,
  output logic         node3_ready,
  input  logic [319:0] node3_data,
  output logic         result0_valid,
  input  logic         result0_ready,
  output logic [63:0]  result0_data,
  output logic         result1_valid,
  input  logic         result1_ready,
  output logic [63:0]  result1_data,
  output logic         result2_valid,
  input  logic         result2_ready,
  output logic [63:0]  result2_data,
  output logic         result3_valid,
  input  logic         result3_ready,
  output logic [63:0]  result3_data,
  input  logic [287:0] fill_in,
  output logic [287:0] fill_out
);

  logic             rst_sync_n;
  logic             datapath_rst_n;
  logic [7:0]       tile_rst_n;
  logic             port_open;
  logic             input_enable;

  logic             mbist_active;
  logic             mbist_discard;
  logic             mbist_start_level;
  logic             mbist_done;
  logic [15:0]      mbist_status;
  logic             inflight_empty;

  logic             test_active;
  logic             test_mirror_ce;
  logic             test_mirror_we;
  logic [5:0]       test_mirror_addr;
  logic [255:0]     test_mirror_wd;
  logic [255:0]     test_mirror_rd;
  logic             test_queue_ce;
  logic             test_queue_we;
  logic [5:0]       test_queue_addr;
  logic [255:0]     test_queue_wd;
  logic [255:0]     test_queue_rd;

  logic [1:0]       node_stamp;
  logic [1:0]       applied_stamp;
  logic [15:0]      hold_first;
  logic [15:0]      hold_second;
  logic [15:0][1:0] generation;
  logic [15:0]      loaded;
  logic             replay_enable;
  logic [7:0]       ray_write_valid;
  logic [7:0]       ray_write_ready;
  logic [7:0]       ray_ready_copy;
  logic             ray_write_slot;
  logic [255:0]     ray_write_data;
  logic             mirror_wr_valid;
  logic             mirror_wr_ready;
  logic [5:0]       mirror_wr_addr;
  logic [255:0]     mirror_wr_data;
  logic             ray_empty;

  logic [3:0]         node_valid;
  logic [3:0]         node_ready;
  logic [3:0][319:0]  node_data;
  logic [3:0]         node_head_older;
  logic [3:0]         node_head_behind;
  logic [15:0]        load_applied;
  logic [7:0]         ray_write_held;
  logic [7:0]         tile_ray_valid;
  logic [3:0]         node_empty;
  logic [3:0]         dispatch_valid;
  logic [3:0][1:0]    dispatch_slot;
  logic [3:0][1:0]    dispatch_gen;
  logic [3:0][1:0]    column_gen;
  logic [3:0]         column_replay_enable;
  logic [3:0][319:0]  column_data;

  logic [7:0]         tile_in_valid;
  logic [7:0]         tile_in_ready;
  logic [7:0]         tile_res_valid;
  logic [7:0]         tile_res_ready;
  logic [7:0][63:0]   tile_res_data;
  logic [7:0][1:0]    tile_res_gen;
  logic [7:0]         str_valid;
  logic [7:0]         str_ready;
  logic [2047:0]      str_data;

  logic               rp_valid;
  logic               rp_ready;
  logic [1:0]         rp_column;
  logic [1:0]         rp_gen;
  logic [63:0]        rp_data;
  logic [3:0]         replay_ready;

  logic [3:0]         result_valid;
  logic [3:0]         result_ready;
  logic [3:0][63:0]   result_data;
  logic [3:0]         retire_valid;
  logic [3:0][1:0]    retire_slot;
  logic [3:0][1:0]    retire_gen;
  logic [63:0]        count_zero;
  logic               counts_empty;

  logic [287:0]       fill_middle;

  // reset synchronizer and spine
  btu_reset_sync u_reset_sync (
    .clk        (gclk),
    .test_mode  (test_mode),
    .rst_async_n(rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // The datapath leaves reset one edge before the tiles, and the ports open one
  // edge after the tiles. The ports close one edge before the datapath is
  // reset, so the last transfer lands in logic that is still running.
  always_ff @(posedge gclk) begin
    datapath_rst_n <= rst_sync_n & ~mbist_discard;
    tile_rst_n <= {8{datapath_rst_n}};
    port_open <= rst_sync_n & ~mbist_discard & datapath_rst_n;
  end

  assign input_enable = port_open & ~mbist_active;

  // ray input
  btu_ray_input u_ray_input (
    .clk              (gclk),
    .rst_n            (datapath_rst_n),
    .scan_en          (scan_en),
    .port_enable      (input_enable),
    .ray_valid        (ray_valid),
    .ray_ready        (ray_ready),
    .ray_config       (ray_config),
    .ray_id           (ray_id),
    .ray_data         (ray_data),
    .node_stamp       (node_stamp),
    .applied_stamp    (applied_stamp),
    .hold_first       (hold_first),
    .hold_second      (hold_second),
    .node_head_older  (node_head_older),
    .node_head_behind (node_head_behind),
    .load_applied     (load_applied),
    .ray_write_held   (ray_write_held),
    .count_zero       (count_zero),
    .generation       (generation),
    .loaded           (loaded),
    .replay_enable    (replay_enable),
    .ray_write_valid  (ray_write_valid),
    .ray_write_ready  (ray_ready_copy),
    .ray_write_slot   (ray_write_slot),
    .ray_write_data   (ray_write_data),
    .mirror_wr_valid  (mirror_wr_valid),
    .mirror_wr_ready  (mirror_wr_ready),
    .mirror_wr_addr   (mirror_wr_addr),
    .mirror_wr_data   (mirror_wr_data),
    .empty            (ray_empty)
  );

  // node inputs
  assign node_valid = {node3_valid, node2_valid, node1_valid, node0_valid};
  assign node_data = {node3_data, node2_data, node1_data, node0_data};
  assign node0_ready = node_ready[0];
  assign node1_ready = node_ready[1];
  assign node2_ready = node_ready[2];
  assign node3_ready = node_ready[3];

  for (genvar column = 0; column < 4; column++) begin : g_column
    btu_node_input u_node_input (
      .clk               (gclk),
      .rst_n             (datapath_rst_n),
      .scan_en           (scan_en),
      .port_enable       (input_enable),
      .node_valid        (node_valid[column]),
      .node_ready        (node_ready[column]),
      .node_data         (node_data[column]),
      .node_stamp        (node_stamp),
      .applied_stamp     (applied_stamp),
      .hold_first        (hold_first[4*column+3:4*column]),
      .hold_second       (hold_second[4*column+3:4*column]),
      .head_older        (node_head_older[column]),
      .head_behind       (node_head_behind[column]),
      .generation        (generation[4*column+3:4*column]),
      .loaded            (loaded[4*column+3:4*column]),
      .replay_enable     (replay_enable),
      .load_applied      (load_applied[4*column+3:4*column]),
      .write_valid       ({ray_write_valid[column+4], ray_write_valid[column]}),
      .write_held        ({ray_write_held[column+4], ray_write_held[column]}),
      .tile_write_valid  ({tile_ray_valid[column+4], tile_ray_valid[column]}),
      .dispatch_valid    (dispatch_valid[column]),
      .dispatch_slot     (dispatch_slot[column]),
      .dispatch_gen      (dispatch_gen[column]),
      .tile_valid        ({tile_in_valid[column+4], tile_in_valid[column]}),
      .tile_ready        ({tile_in_ready[column+4], tile_in_ready[column]}),
      .tile_rst_n        ({tile_rst_n[column+4], tile_rst_n[column]}),
      .tile_ray_ready    ({ray_ready_copy[column+4], ray_ready_copy[column]}),
      .tile_gen          (column_gen[column]),
      .tile_replay_enable(column_replay_enable[column]),
      .tile_data         (column_data[column]),
      .empty             (node_empty[column])
    );

    btu_result_merge u_result_merge (
      .clk              (gclk),
      .rst_n            (datapath_rst_n),
      .scan_en          (scan_en),
      .port_open        (port_open),
      .replay_valid     (rp_valid & (rp_column == 2'(column))),
      .replay_ready     (replay_ready[column]),
      .replay_gen       (rp_gen),
      .replay_data      (rp_data),
      .tile_result_valid({tile_res_valid[column+4], tile_res_valid[column]}),
      .tile_result_ready({tile_res_ready[column+4], tile_res_ready[column]}),
      .tile_result_gen  ({tile_res_gen[column+4], tile_res_gen[column]}),
      .tile_result_data ({tile_res_data[column+4], tile_res_data[column]}),
      .result_valid     (result_valid[column]),
      .result_ready     (result_ready[column]),
      .result_data      (result_data[column]),
      .retire_valid     (retire_valid[column]),
      .retire_slot      (retire_slot[column]),
      .retire_gen       (retire_gen[column])
    );
  end

  assign rp_ready = replay_ready[rp_column];

  // result ports
  assign result_ready = {result3_ready, result2_ready, result1_ready, result0_ready};
  assign result0_valid = result_valid[0];
  assign result1_valid = result_valid[1];
  assign result2_valid = result_valid[2];
  assign result3_valid = result_valid[3];
  assign result0_data = result_data[0];
  assign result1_data = result_data[1];
  assign result2_data = result_data[2];
  assign result3_data = result_data[3];

  // in-flight counts
  btu_inflight_counts u_inflight_counts (
    .clk           (gclk),
    .rst_n         (datapath_rst_n),
    .dispatch_valid(dispatch_valid),
    .dispatch_slot (dispatch_slot),
    .dispatch_gen  (dispatch_gen),
    .result_valid  (retire_valid),
    .result_slot   (retire_slot),
    .result_gen    (retire_gen),
    .zero          (count_zero),
    .empty         (counts_empty)
  );

  assign inflight_empty = counts_empty & ray_empty & (&node_empty);

  // tiles
  btu_tile u_tile_0 (
    .clk             (gclk),
    .rst_n           (tile_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:0]),
    .scan_out        (scan_out[5:0]),
    .ray_valid       (tile_ray_valid[0]),
    .ray_ready       (ray_write_ready[0]),
    .ray_slot        (ray_write_slot),
    .ray_data        (ray_write_data),
    .in_valid        (tile_in_valid[0]),
    .in_ready        (tile_in_ready[0]),
    .in_gen          (column_gen[0]),
    .in_replay_enable(column_replay_enable[0]),
    .in_data         (column_data[0]),
    .res_valid       (tile_res_valid[0]),
    .res_ready       (tile_res_ready[0]),
    .res_data        (tile_res_data[0]),
    .res_gen         (tile_res_gen[0]),
    .str_valid       (str_valid[0]),
    .str_ready       (str_ready[0]),
    .str_data        (str_data[255:0])
  );

  btu_tile u_tile_1 (
    .clk             (gclk),
    .rst_n           (tile_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:6]),
    .scan_out        (scan_out[11:6]),
    .ray_valid       (tile_ray_valid[1]),
    .ray_ready       (ray_write_ready[1]),
    .ray_slot        (ray_write_slot),
    .ray_data        (ray_write_data),
    .in_valid        (tile_in_valid[1]),
    .in_ready        (tile_in_ready[1]),
    .in_gen          (column_gen[1]),
    .in_replay_enable(column_replay_enable[1]),
    .in_data         (column_data[1]),
    .res_valid       (tile_res_valid[1]),
    .res_ready       (tile_res_ready[1]),
    .res_data        (tile_res_data[1]),
    .res_gen         (tile_res_gen[1]),
    .str_valid       (str_valid[1]),
    .str_ready       (str_ready[1]),
    .str_data        (str_data[511:256])
  );

  btu_tile u_tile_2 (
    .clk             (gclk),
    .rst_n           (tile_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[17:12]),
    .scan_out        (scan_out[17:12]),
    .ray_valid       (tile_ray_valid[2]),
    .ray_ready       (ray_write_ready[2]),
    .ray_slot        (ray_write_slot),
    .ray_data        (ray_write_data),
    .in_valid        (tile_in_valid[2]),
    .in_ready        (tile_in_ready[2]),
    .in_gen          (column_gen[2]),
    .in_replay_enable(column_replay_enable[2]),
    .in_data         (column_data[2]),
    .res_valid       (tile_res_valid[2]),
    .res_ready       (tile_res_ready[2]),
    .res_data        (tile_res_data[2]),
    .res_gen         (tile_res_gen[2]),
    .str_valid       (str_valid[2]),
    .str_ready       (str_ready[2]),
    .str_data        (str_data[767:512])
  );

  btu_tile u_tile_3 (
    .clk             (gclk),
    .rst_n           (tile_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:18]),
    .scan_out        (scan_out[23:18]),
    .ray_valid       (tile_ray_valid[3]),
    .ray_ready       (ray_write_ready[3]),
    .ray_slot        (ray_write_slot),
    .ray_data        (ray_write_data),
    .in_valid        (tile_in_valid[3]),
    .in_ready        (tile_in_ready[3]),
    .in_gen          (column_gen[3]),
    .in_replay_enable(column_replay_enable[3]),
    .in_data         (column_data[3]),
    .res_valid       (tile_res_valid[3]),
    .res_ready       (tile_res_ready[3]),
    .res_data        (tile_res_data[3]),
    .res_gen         (tile_res_gen[3]),
    .str_valid       (str_valid[3]),
    .str_ready       (str_ready[3]),
    .str_data        (str_data[1023:768])
  );

  btu_tile u_tile_4 (
    .clk             (gclk),
    .rst_n           (tile_rst_n[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[29:24]),
    .scan_out        (scan_out[29:24]),
    .ray_valid       (tile_ray_valid[4]),
    .ray_ready       (ray_write_ready[4]),
    .ray_slot        (ray_write_slot),
    .ray_data        (ray_write_data),
    .in_valid        (tile_in_valid[4]),
    .in_ready        (tile_in_ready[4]),
    .in_gen          (column_gen[0]),
    .in_replay_enable(column_replay_enable[0]),
    .in_data         (column_data[0]),
    .res_valid       (tile_res_valid[4]),
    .res_ready       (tile_res_ready[4]),
    .res_data        (tile_res_data[4]),
    .res_gen         (tile_res_gen[4]),
    .str_valid       (str_valid[4]),
    .str_ready       (str_ready[4]),
    .str_data        (str_data[1279:1024])
  );

  btu_tile u_tile_5 (
    .clk             (gclk),
    .rst_n           (tile_rst_n[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[35:30]),
    .scan_out        (scan_out[35:30]),
    .ray_valid       (tile_ray_valid[5]),
    .ray_ready       (ray_write_ready[5]),
    .ray_slot        (ray_write_slot),
    .ray_data        (ray_write_data),
    .in_valid        (tile_in_valid[5]),
    .in_ready        (tile_in_ready[5]),
    .in_gen          (column_gen[1]),
    .in_replay_enable(column_replay_enable[1]),
    .in_data         (column_data[1]),
    .res_valid       (tile_res_valid[5]),
    .res_ready       (tile_res_ready[5]),
    .res_data        (tile_res_data[5]),
    .res_gen         (tile_res_gen[5]),
    .str_valid       (str_valid[5]),
    .str_ready       (str_ready[5]),
    .str_data        (str_data[1535:1280])
  );

  btu_tile u_tile_6 (
    .clk             (gclk),
    .rst_n           (tile_rst_n[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[41:36]),
    .scan_out        (scan_out[41:36]),
    .ray_valid       (tile_ray_valid[6]),
    .ray_ready       (ray_write_ready[6]),
    .ray_slot        (ray_write_slot),
    .ray_data        (ray_write_data),
    .in_valid        (tile_in_valid[6]),
    .in_ready        (tile_in_ready[6]),
    .in_gen          (column_gen[2]),
    .in_replay_enable(column_replay_enable[2]),
    .in_data         (column_data[2]),
    .res_valid       (tile_res_valid[6]),
    .res_ready       (tile_res_ready[6]),
    .res_data        (tile_res_data[6]),
    .res_gen         (tile_res_gen[6]),
    .str_valid       (str_valid[6]),
    .str_ready       (str_ready[6]),
    .str_data        (str_data[1791:1536])
  );

  btu_tile u_tile_7 (
    .clk             (gclk),
    .rst_n           (tile_rst_n[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[47:42]),
    .scan_out        (scan_out[47:42]),
    .ray_valid       (tile_ray_valid[7]),
    .ray_ready       (ray_write_ready[7]),
    .ray_slot        (ray_write_slot),
    .ray_data        (ray_write_data),
    .in_valid        (tile_in_valid[7]),
    .in_ready        (tile_in_ready[7]),
    .in_gen          (column_gen[3]),
    .in_replay_enable(column_replay_enable[3]),
    .in_data         (column_data[3]),
    .res_valid       (tile_res_valid[7]),
    .res_ready       (tile_res_ready[7]),
    .res_data        (tile_res_data[7]),
    .res_gen         (tile_res_gen[7]),
    .str_valid       (str_valid[7]),
    .str_ready       (str_ready[7]),
    .str_data        (str_data[2047:1792])
  );

  // straddle queue, ray mirror and re-test
  btu_replay_path u_replay_path (
    .clk             (gclk),
    .rst_n           (datapath_rst_n),
    .scan_en         (scan_en),
    .str_valid       (str_valid),
    .str_ready       (str_ready),
    .str_data        (str_data),
    .mirror_wr_valid (mirror_wr_valid),
    .mirror_wr_ready (mirror_wr_ready),
    .mirror_wr_addr  (mirror_wr_addr),
    .mirror_wr_data  (mirror_wr_data),
    .rp_valid        (rp_valid),
    .rp_ready        (rp_ready),
    .rp_column       (rp_column),
    .rp_gen          (rp_gen),
    .rp_data         (rp_data),
    .busy            (),
    .test_active     (test_active),
    .test_mirror_ce  (test_mirror_ce),
    .test_mirror_we  (test_mirror_we),
    .test_mirror_addr(test_mirror_addr),
    .test_mirror_wd  (test_mirror_wd),
    .test_mirror_rd  (test_mirror_rd),
    .test_queue_ce   (test_queue_ce),
    .test_queue_we   (test_queue_we),
    .test_queue_addr (test_queue_addr),
    .test_queue_wd   (test_queue_wd),
    .test_queue_rd   (test_queue_rd)
  );

  // TAP and memory test
  btu_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .mbist_start_level(mbist_start_level),
    .mbist_done       (mbist_done),
    .mbist_status     (mbist_status)
  );

  btu_mbist u_mbist (
    .clk           (gclk),
    .rst_n         (rst_sync_n),
    .start_level   (mbist_start_level),
    .inflight_empty(inflight_empty),
    .mbist_active  (mbist_active),
    .mbist_discard (mbist_discard),
    .done          (mbist_done),
    .status        (mbist_status),
    .test_active   (test_active),
    .mirror_ce     (test_mirror_ce),
    .mirror_we     (test_mirror_we),
    .mirror_addr   (test_mirror_addr),
    .mirror_wd     (test_mirror_wd),
    .mirror_rd     (test_mirror_rd),
    .queue_ce      (test_queue_ce),
    .queue_we      (test_queue_we),
    .queue_addr    (test_queue_addr),
    .queue_wd      (test_queue_wd),
    .queue_rd      (test_queue_rd)
  );

  // fill bus, on its own clock; fill_rst_n has no load because the stages hold
  // no state of their own
  btu_fill_stage u_fill_stage_1 (
    .clk(fill_clk),
    .d  (fill_in),
    .q  (fill_middle)
  );

  btu_fill_stage u_fill_stage_2 (
    .clk(fill_clk),
    .d  (fill_middle),
    .q  (fill_out)
  );

  // scan chains are stitched in the layout
  assign scan_fill_out = 1'b0;

endmodule
