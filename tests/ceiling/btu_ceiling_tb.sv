`timescale 1ns/1ps

module btu_ceiling_tb;

  import btu_ref_pkg::*;
  import btu_stimulus_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int WARM_NODES = 24;
  localparam int TAIL_NODES = 120;
  localparam logic [3:0] NORTH_ID = 4'b0000;
  localparam logic [3:0] SOUTH_ID = 4'b0010;
  localparam logic [3:0] STRADDLE_ID = 4'b0011;

  // clocks
  logic gclk = 1'b0;
  logic fill_clk = 1'b0;
  logic tck = 1'b0;

  initial forever #0.4717 gclk = ~gclk;

  initial begin
    #0.29;
    forever #0.5 fill_clk = ~fill_clk;
  end

  initial begin
    #3.1;
    forever #10.0 tck = ~tck;
  end

  // ports
  logic rst_n = 1'b0;
  logic fill_rst_n = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [47:0] scan_in = '0;
  logic scan_fill_in = 1'b0;
  logic ray_valid = 1'b0;
  logic ray_config = 1'b0;
  logic [3:0] ray_id = '0;
  logic [255:0] ray_data = '0;
  logic node_valid = 1'b0;
  logic [319:0] node_data = '0;
  logic [3:0] result_ready = '1;
  logic [287:0] fill_in = '0;

  wire tdo;
  wire [47:0] scan_out;
  wire scan_fill_out;
  wire ray_ready;
  wire [3:0] node_ready;
  wire [3:0] result_valid;
  wire [63:0] result_data [4];
  wire [287:0] fill_out;

  btu_top dut (
    .gclk         (gclk),
    .rst_n        (rst_n),
    .fill_clk     (fill_clk),
    .fill_rst_n   (fill_rst_n),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .trst_n       (trst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_fill_in (scan_fill_in),
    .scan_fill_out(scan_fill_out),
    .ray_valid    (ray_valid),
    .ray_ready    (ray_ready),
    .ray_config   (ray_config),
    .ray_id       (ray_id),
    .ray_data     (ray_data),
    .node0_valid  (node_valid),
    .node0_ready  (node_ready[0]),
    .node0_data   (node_data),
    .node1_valid  (1'b0),
    .node1_ready  (node_ready[1]),
    .node1_data   (320'd0),
    .node2_valid  (1'b0),
    .node2_ready  (node_ready[2]),
    .node2_data   (320'd0),
    .node3_valid  (1'b0),
    .node3_ready  (node_ready[3]),
    .node3_data   (320'd0),
    .result0_valid(result_valid[0]),
    .result0_ready(result_ready[0]),
    .result0_data (result_data[0]),
    .result1_valid(result_valid[1]),
    .result1_ready(result_ready[1]),
    .result1_data (result_data[1]),
    .result2_valid(result_valid[2]),
    .result2_ready(result_ready[2]),
    .result2_data (result_data[2]),
    .result3_valid(result_valid[3]),
    .result3_ready(result_ready[3]),
    .result3_data (result_data[3]),
    .fill_in      (fill_in),
    .fill_out     (fill_out)
  );

  // run settings
  int straddles = 48;
  int spacing = 3;
  int phase = 0;
  int seed = 1;
  int start_gap = 0;

  // stimulus
  typedef struct {
    logic [319:0] data;
    logic [3:0]   hit;
    logic [3:0]   straddle;
  } expected_t;

  logic [255:0] rays [16];
  logic [319:0] nodes [$];
  bit           straddling [$];
  expected_t    expected [16][$];
  int           tags [16];

  function automatic void add_node(input logic [3:0] id, input logic [3:0] mask);
    logic [319:0] node;
    logic [3:0][31:0] entry;
    expected_t item;
    node = set_key(straddle_node(rays[id], mask), id, 4'(tags[id]));
    tags[id] = (tags[id] + 1) % 16;
    item.data = node;
    reference_test(rays[id], node, item.hit, entry);
    item.straddle = mask;
    nodes.push_back(node);
    straddling.push_back(mask != 4'b0000);
    expected[id].push_back(item);
  endfunction

  // Nodes alternate between tile 0 and tile 4, one each every second cycle. Every
  // spacing-th node of tile 4 has one straddling child, so at the default of three the
  // column sends one straddling child every six cycles.
  function automatic void build_stream();
    int south = 0;
    int sent = 0;
    for (int index = 0; index < WARM_NODES; index++)
      add_node(index % 2 == 0 ? NORTH_ID : SOUTH_ID, 4'b0000);
    for (int index = 0; index < 2 * start_gap; index++)
      add_node(index % 2 == 0 ? NORTH_ID : SOUTH_ID, 4'b0000);
    while (sent < straddles) begin
      add_node(NORTH_ID, 4'b0000);
      if (south % spacing == phase) begin
        add_node(STRADDLE_ID, 4'b0001 << random_below(4));
        sent++;
      end else begin
        add_node(SOUTH_ID, 4'b0000);
      end
      south++;
    end
    for (int index = 0; index < TAIL_NODES; index++)
      add_node(index % 2 == 0 ? NORTH_ID : SOUTH_ID, 4'b0000);
  endfunction

  // counters
  longint cycle = 0;
  int accepted = 0;
  int window_cycles = 0;
  int lost = 0;
  int lost_cycles [$];
  int results = 0;
  int retests = 0;
  int children_straddled = 0;
  int errors = 0;
  longint straddle_accepted [$];
  longint straddle_sent [$];
  longint retest_seen [$];
  int north_refused = 0;
  int south_refused = 0;
  int hold_peak [2] = '{0, 0};
  int store_peak = 0;
  bit window = 1'b0;
  bit nodes_on = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %s", message);
  endtask

  // node channel, sampled at the edge and driven after it
  always @(posedge gclk) begin
    cycle++;

    if (node_valid && node_ready[0]) begin
      if (straddling[accepted])
        straddle_accepted.push_back(cycle);
      accepted++;
      if (accepted == WARM_NODES)
        window = 1'b1;
      if (accepted == nodes.size())
        window = 1'b0;
    end else if (node_valid && window) begin
      lost++;
      lost_cycles.push_back(int'(cycle));
    end
    if (window)
      window_cycles++;

    if (accepted < nodes.size() && nodes_on) begin
      node_valid <= 1'b1;
      node_data <= nodes[accepted];
    end else begin
      node_valid <= 1'b0;
    end
  end

  // results
  always @(posedge gclk) begin
    for (int k = 0; k < 4; k++) begin
      if (result_valid[k] && result_ready[k]) begin
        logic [63:0] result;
        logic [3:0] id;
        expected_t item;
        result = result_data[k];
        id = result[63:60];
        results++;
        if (k != 0) begin
          fail($sformatf("result on channel %0d, which has no traffic", k));
        end else if (expected[id].size() == 0) begin
          fail($sformatf("result for ray id %0d with none outstanding", id));
        end else begin
          item = expected[id].pop_front();
          if (result[59:56] !== item.data[319:316])
            fail($sformatf("ray id %0d: tag %0d, expected %0d", id, result[59:56], item.data[319:316]));
          if (result[51:48] !== item.hit)
            fail($sformatf("ray id %0d tag %0d: hit mask %b, reference %b", id, result[59:56],
                           result[51:48], item.hit));
          if (result[55:52] !== item.straddle)
            fail($sformatf("ray id %0d tag %0d: straddle mask %b, built %b", id, result[59:56],
                           result[55:52], item.straddle));
        end
        if (result[55:52] != 4'b0000) begin
          retests++;
          retest_seen.push_back(cycle);
          children_straddled += $countones(result[55:52]);
        end
      end
    end
  end

  // Internal probes only explain a failure. The verdict comes from the ports.
  always @(posedge gclk) begin
    if (window && dut.tile_in_valid[0] && !dut.tile_in_ready[0])
      north_refused++;
    if (window && dut.tile_in_valid[4] && !dut.tile_in_ready[4])
      south_refused++;
    if (dut.str_valid[4] && dut.str_ready[4])
      straddle_sent.push_back(cycle);
    if (int'(dut.g_column[0].u_result_merge.g_hold[0].u_hold.occupancy) > hold_peak[0])
      hold_peak[0] = int'(dut.g_column[0].u_result_merge.g_hold[0].u_hold.occupancy);
    if (int'(dut.g_column[0].u_result_merge.g_hold[1].u_hold.occupancy) > hold_peak[1])
      hold_peak[1] = int'(dut.g_column[0].u_result_merge.g_hold[1].u_hold.occupancy);
    if (int'(dut.u_tile_0.u_store.count) > store_peak)
      store_peak = int'(dut.u_tile_0.u_store.count);
  end

  task automatic load_ray(input logic [3:0] id);
    ray_id <= id;
    ray_data <= rays[id];
    ray_valid <= 1'b1;
    do
      @(posedge gclk);
    while (!ray_ready);
    ray_valid <= 1'b0;
  endtask

  function automatic string cycle_list(input int values [$]);
    string text = "";
    foreach (values[index])
      text = {text, $sformatf(" %0d", values[index])};
    return text;
  endfunction

  initial begin
    longint span;
    longint allowed;
    int latency;
    int latency_peak;

    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("straddles=%d", straddles));
    void'($value$plusargs("spacing=%d", spacing));
    void'($value$plusargs("phase=%d", phase));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("start_gap=%d", start_gap));
    random_seed(seed);

    // rays: flat in y, so straddle_node can put a plane through the origin
    rays[NORTH_ID] = flat_ray(100.0, 1'b0);
    rays[SOUTH_ID] = flat_ray(100.0, 1'b0);
    rays[STRADDLE_ID] = flat_ray(100.0, 1'b1);
    build_stream();

    // resets
    #2.0 trst_n = 1'b0;
    #5.0 trst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge gclk);
    rst_n <= 1'b1;
    fill_rst_n <= 1'b1;
    do
      @(posedge gclk);
    while (!ray_ready);

    load_ray(NORTH_ID);
    load_ray(SOUTH_ID);
    load_ray(STRADDLE_ID);
    repeat (8) @(posedge gclk);

    nodes_on = 1'b1;
    wait (accepted == nodes.size());
    repeat (400) begin
      @(posedge gclk);
      if (results == nodes.size())
        break;
    end

    // straddling nodes: accepted, sent to the queue, re-test result at the port
    latency_peak = 0;
    for (int index = 0; index < straddle_sent.size() && index < retest_seen.size(); index++) begin
      latency = int'(retest_seen[index] - straddle_sent[index]);
      if (latency > latency_peak)
        latency_peak = latency;
    end
    if (straddle_accepted.size() > 0 && straddle_sent.size() > 0 && retest_seen.size() > 0)
      $display("first straddling node: accepted at edge %0d, queue handshake %0d, re-test result at the port %0d",
               straddle_accepted[0], straddle_sent[0], retest_seen[0]);
    $display("nodes %0d, results %0d, window %0d cycles", nodes.size(), results, window_cycles);
    $display("straddling children %0d, re-test results %0d of %0d built, handshake to port up to %0d cycles",
             children_straddled, retests, straddles, latency_peak);
    $display("peak result hold: tile 0 %0d, tile 4 %0d, peak tile 0 store %0d", hold_peak[0], hold_peak[1],
             store_peak);
    $display("tile input refused with a node waiting: tile 0 %0d cycles, tile 4 %0d cycles",
             north_refused, south_refused);

    // the case must have been reached
    if (retests != straddles || children_straddled != straddles)
      fail($sformatf("%0d re-test results and %0d straddling children seen, %0d built", retests,
                     children_straddled, straddles));
    if (straddles < 6)
      fail($sformatf("%0d straddling nodes cannot fill the result holds, six are needed", straddles));
    if (straddle_accepted.size() == straddles && straddles > 1) begin
      span = straddle_accepted[straddles - 1] - straddle_accepted[0];
      allowed = longint'(6 * (straddles - 1) + lost);
      if (span > allowed)
        fail($sformatf("straddling nodes accepted over %0d cycles, the ceiling needs %0d at most", span, allowed));
    end
    if (retest_seen.size() == straddles && straddles > 1) begin
      span = retest_seen[straddles - 1] - retest_seen[0];
      // The first re-test finds the queue empty and later ones may wait for it, so the
      // results may spread by a few cycles more than the straddling nodes did.
      allowed = longint'(6 * (straddles - 1) + lost + 12);
      $display("re-test results at the port over %0d cycles, %0.3f a cycle", span,
               real'(straddles - 1) / real'(span));
      if (span > allowed)
        fail($sformatf("re-test results left over %0d cycles, the ceiling needs %0d at most", span, allowed));
    end
    if (window_cycles < 2 * spacing * straddles)
      fail($sformatf("window of %0d cycles is too short", window_cycles));
    if (results != nodes.size())
      fail($sformatf("%0d results for %0d nodes", results, nodes.size()));
    for (int id = 0; id < 16; id++)
      if (expected[id].size() != 0)
        fail($sformatf("ray id %0d has %0d nodes without a result", id, expected[id].size()));

    // lost node slots
    if (lost > 0)
      fail($sformatf("node0_ready low with a node offered in %0d cycles of the window, at edges%s", lost,
                     cycle_list(lost_cycles)));

    if (errors == 0)
      $display("ceiling check PASS: %0d nodes at full rate, %0d straddling children at one every %0d cycles, no node slot lost",
               nodes.size(), straddles, 2 * spacing);
    else
      $display("ceiling check FAIL: %0d errors, %0d node slots lost", errors, lost);
    $finish;
  end

  initial begin
    #20000.0;
    $display("ceiling check FAIL: watchdog at %t", $realtime);
    $finish;
  end

endmodule
