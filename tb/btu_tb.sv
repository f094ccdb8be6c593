`timescale 1ns/1ps

module btu_tb;

  import btu_ref_pkg::*;
  import btu_stimulus_pkg::*;

  // clocks
  real gclk_period = 0.9434;
  logic gclk = 1'b0;
  logic fill_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", gclk_period))
      gclk_period = 0.9434;
    forever #(gclk_period / 2.0) gclk = ~gclk;
  end

  // fill_clk runs at 1.0 ns from an odd start so its edges sweep across gclk
  initial begin
    #0.3173;
    forever #0.5 fill_clk = ~fill_clk;
  end

  initial begin
    #3.7;
    forever #10.0 tck = ~tck;
  end

  // ports
  // resets start high and fall just after time zero, so the TAP's asynchronous
  // reset sees an edge in every simulator, also where registers start at random
  logic rst_n = 1'b1;
  logic fill_rst_n = 1'b1;
  logic trst_n = 1'b1;

  initial begin
    #0.05;
    rst_n = 1'b0;
    fill_rst_n = 1'b0;
    trst_n = 1'b0;
  end
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [47:0] scan_in = '0;
  wire [47:0] scan_out;
  logic scan_fill_in = 1'b0;
  wire scan_fill_out;

  logic ray_valid = 1'b0;
  wire ray_ready;
  logic ray_config = 1'b0;
  logic [3:0] ray_id = '0;
  logic [255:0] ray_data = '0;

  logic [3:0] node_valid = '0;
  wire [3:0] node_ready;
  logic [319:0] node_data [4];

  wire [3:0] result_valid;
  logic [3:0] result_ready = '0;
  wire [63:0] result_data [4];

  logic [287:0] fill_in = '0;
  wire [287:0] fill_out;

  initial
    for (int k = 0; k < 4; k++)
      node_data[k] = '0;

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
    .node0_valid  (node_valid[0]),
    .node0_ready  (node_ready[0]),
    .node0_data   (node_data[0]),
    .node1_valid  (node_valid[1]),
    .node1_ready  (node_ready[1]),
    .node1_data   (node_data[1]),
    .node2_valid  (node_valid[2]),
    .node2_ready  (node_ready[2]),
    .node2_data   (node_data[2]),
    .node3_valid  (node_valid[3]),
    .node3_ready  (node_ready[3]),
    .node3_data   (node_data[3]),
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

  // run state
  string test_name = "sustained";
  string also_name = "";
  int unsigned seed = 1;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 60000;
  bit finished = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $error("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // model of the block's state as seen at the ports
  logic [255:0] slot_ray [16];
  bit slot_loaded [16];
  bit replay_enable = 1'b1;

  // scoreboard, one entry per key {ray id, tag}
  bit key_reserved [256];
  bit in_flight [256];
  logic [319:0] flight_node [256];
  logic [255:0] flight_ray [256];
  bit flight_ray_known [256];
  bit flight_replay [256];
  longint flight_accepted [256];
  longint flight_first_valid [256];
  bit flight_exact [256];
  logic [63:0] flight_expected [256];
  logic [7:0] flight_compared [256];
  int flight_count = 0;

  longint nodes_accepted = 0;
  longint results_checked = 0;
  longint children_checked = 0;
  longint children_straddled = 0;
  longint children_hit = 0;
  longint loads_accepted = 0;
  longint configs_accepted = 0;
  longint latency_worst = 0;
  longint latency_count = 0;
  bit latency_check = 1'b0;
  longint flight_sum = 0;
  longint channel_accepted [4];
  longint near_results = 0;
  longint clear_hits_checked = 0;
  longint clear_misses_checked = 0;
  longint close_margins_checked = 0;
  longint flat_hits_checked = 0;
  longint flat_misses_checked = 0;
  int clear_hit_seen [8][4];
  int clear_miss_seen [8][4];
  longint exact_checked = 0;
  longint exact_verdicts = 0;
  longint exact_codes = 0;
  int exact_seen [8][4][3];

  // ordering coverage
  int same_cycle_load_node = 0;
  int node_then_load = 0;
  int load_then_node = 0;
  int config_between_nodes = 0;
  int ray_stall_cycles = 0;
  longint last_node_cycle [16];
  longint last_load_cycle [16];

  // reset tracking
  int rst_low_edges = 0;
  int rst_high_edges = 100;
  bit domain_judged = 1'b0;
  bit hold_check = 1'b1;
  bit result_was_valid [4];
  logic [63:0] result_last [4];
  bit gclk_closed_expected = 1'b0;
  int first_accept_after_reset = -1;

  // ready seen at the falling edge, before the drivers change valid
  logic ray_ready_at_fall;
  logic [3:0] node_ready_at_fall;
  bit ready_seen_valid = 1'b0;

  // driver handshake flags, set at the clock edge and read by the drivers
  bit ray_taken = 1'b0;
  bit [3:0] node_taken = '0;

  // reference self-check
  task automatic check_reference();
    logic [255:0] ray;
    logic [319:0] node;
    logic [3:0] hit;
    logic [3:0][31:0] entry;
    int local_errors;
    local_errors = 0;

    if (bits32(1.0 + power2(-24)) != 32'h3F80_0000) local_errors++;
    if (bits32(1.0 + 3.0 * power2(-24)) != 32'h3F80_0002) local_errors++;
    if (bits32(power2(128)) != 32'h7F80_0000) local_errors++;
    if (bits32(-power2(-130)) != 32'h8000_0000) local_errors++;
    if (bits32(power2(-126)) != 32'h0080_0000) local_errors++;
    if (bits32(3.4028234663852886e38) != 32'h7F7F_FFFF) local_errors++;
    if (bits32(0.1) != 32'h3DCC_CCCD) local_errors++;
    if (from32(32'h0000_0001) != 0.0) local_errors++;
    if (code_floor(1.2) != 12'h3F9) local_errors++;
    if (code_floor(from32(32'hBF99_999A)) != 12'hBFA) local_errors++;
    if (code_floor(2.0) != 12'h400) local_errors++;
    if (bits32(power2(-126) - power2(-150)) != 32'h0080_0000) local_errors++;
    if (bits32(power2(-126) - power2(-151)) != 32'h0080_0000) local_errors++;
    if (bits32(power2(-126) - 3.0 * power2(-151)) != 32'h0000_0000) local_errors++;
    if (bits32(power2(-126) - power2(-149)) != 32'h0000_0000) local_errors++;
    if (bits32(from32(32'h00FF_FFFF) * 0.5) != 32'h0080_0000) local_errors++;

    // p = 1024, scale 2^-15, o = 1024 + 2^-13, infinite inverse on x: children (5, 20) and
    // (0, 3) hit, (0, 2) ends on a tie that rounds to 1024 and misses
    ray = make_ray(1024.0 + power2(-13), 0.5, 0.5, 0.0, 0.6, 0.8, 0.0, 100.0);
    node = '0;
    node = set_parent(node, 0, 1024.0, 127 - 15);
    node = set_parent(node, 1, 0.0, 127);
    node = set_parent(node, 2, 0.0, 127);
    node = set_child(node, 0, 0, 5, 20);
    node = set_child(node, 1, 0, 0, 3);
    node = set_child(node, 2, 0, 0, 2);
    node = set_child(node, 3, 0, 21, 40);
    for (int child = 0; child < 4; child++) begin
      node = set_child(node, child, 1, 0, 10);
      node = set_child(node, child, 2, 0, 10);
    end
    reference_test(ray, node, hit, entry);
    if (hit != 4'b0011) local_errors++;

    // q_lo > q_hi is empty, t_min > t_max misses
    node = set_child(node, 1, 2, 6, 5);
    reference_test(ray, node, hit, entry);
    if (hit != 4'b0001) local_errors++;
    ray[223:192] = bits32(5.0);
    ray[255:224] = bits32(4.0);
    reference_test(ray, node, hit, entry);
    if (hit != 4'b0000) local_errors++;

    // entry of a plain box: origin 0, direction x, box x in [2, 3]
    ray = make_ray(0.0, 0.25, 0.25, 1.0, 0.0, 0.0, 0.0, 100.0);
    node = '0;
    node = set_parent(node, 0, 2.0, 127);
    node = set_parent(node, 1, 0.0, 127 - 2);
    node = set_parent(node, 2, 0.0, 127 - 2);
    node = set_child(node, 0, 0, 0, 1);
    node = set_child(node, 0, 1, 0, 4);
    node = set_child(node, 0, 2, 1, 4);
    node = set_child(node, 1, 1, 2, 4);
    node = set_child(node, 1, 2, 0, 4);
    reference_test(ray, node, hit, entry);
    if (hit[1:0] != 2'b01 || entry[0] != 32'h4000_0000) local_errors++;

    if (local_errors != 0)
      fail($sformatf("binary32 reference disagrees with %0d hand-worked values", local_errors));
  endtask

  // result check
  function automatic string describe(input int key);
    return $sformatf("ray id %0d tag %0d node %h ray %h replay_enable %0d accepted at cycle %0d",
                     key >> 4, key & 15, flight_node[key], flight_ray[key], flight_replay[key],
                     flight_accepted[key]);
  endfunction

  function automatic void retire(input int key);
    in_flight[key] = 1'b0;
    key_reserved[key] = 1'b0;
    flight_count--;
  endfunction

  // resolution: a child of a near ray and node that the reference decides by a clear
  // margin never straddles, whatever replay_enable is
  function automatic void check_resolution(input int key, input logic [3:0] straddle, input string where);
    bit near;
    real width;
    logic [3:0] clear_hit;
    logic [3:0] clear_miss;
    logic [3:0] clear_flat;
    real margin [4];
    int tile;
    resolution_bound(flight_ray[key], flight_node[key], near, width, clear_hit, clear_miss, clear_flat,
                     margin);
    if (!near)
      return;
    tile = (key >> 6) + 4 * ((key >> 5) & 1);
    near_results++;
    for (int child = 0; child < 4; child++) begin
      if (!(clear_hit[child] || clear_miss[child]))
        continue;
      if (clear_hit[child]) begin
        clear_hits_checked++;
        clear_hit_seen[tile][child]++;
      end else begin
        clear_misses_checked++;
        clear_miss_seen[tile][child]++;
      end
      if (magnitude(margin[child]) < 0.25)
        close_margins_checked++;
      if (clear_flat[child] && clear_hit[child])
        flat_hits_checked++;
      if (clear_flat[child] && clear_miss[child])
        flat_misses_checked++;
      if (straddle[child])
        fail($sformatf("child %0d straddles although the reference decides it with margin %0.4f w (w = %g, clear %s): %s",
                       child, margin[child], width, clear_hit[child] ? "hit" : "miss", where));
    end
  endfunction

  // precision cases: the result word as the reference model gives it, for the verdicts
  // and codes that the case file marks
  function automatic void check_exact(input int key, input logic [63:0] result, input string where);
    logic [63:0] expected;
    logic [7:0] compared;
    logic [63:0] care;
    int tile;
    expected = flight_expected[key];
    compared = flight_compared[key];
    tile = (key >> 6) + 4 * ((key >> 5) & 1);
    care = 64'hFF00_0000_0000_0000;
    for (int child = 0; child < 4; child++) begin
      if (compared[child]) begin
        care[48 + child] = 1'b1;
        care[52 + child] = 1'b1;
        exact_verdicts++;
      end
      if (compared[4 + child]) begin
        care[12 * child +: 12] = 12'hFFF;
        exact_codes++;
      end
    end
    exact_checked++;
    if ((result & care) !== (expected & care)) begin
      string children;
      children = "";
      for (int child = 0; child < 4; child++) begin
        string part;
        part = compared[4 + child] ? "" : compared[child] ? " (verdict only)" : " (not compared)";
        children = {children, $sformatf(" child %0d %s/%h model %s/%h%s,", child, verdict_name(result, child),
                                        result[12 * child +: 12], verdict_name(expected, child),
                                        expected[12 * child +: 12], part)};
      end
      fail($sformatf("tile %0d result %h, model %h:%s %s", tile, result, expected, children, where));
    end
    if (!flight_replay[key])
      for (int child = 0; child < 4; child++)
        if (compared[child])
          exact_seen[tile][child][result[52 + child] ? 2 : result[48 + child] ? 1 : 0]++;
  endfunction

  function automatic string verdict_name(input logic [63:0] result, input int child);
    string name;
    if (result[52 + child])
      name = result[48 + child] ? "straddle, hit" : "straddle, miss";
    else
      name = result[48 + child] ? "hit" : "miss";
    return name;
  endfunction

  function automatic void check_result(input int channel, input logic [63:0] result);
    int key;
    logic [3:0] hit;
    logic [3:0] straddle;
    logic [3:0] ref_hit;
    logic [3:0][31:0] ref_entry;
    string where;

    key = int'(result[63:56]);
    if (^result === 1'bx) begin
      if (^result[63:56] !== 1'bx && in_flight[key])
        fail($sformatf("result channel %0d carries unknown bits %h: %s", channel, result, describe(key)));
      else
        fail($sformatf("result channel %0d carries unknown bits %h", channel, result));
      return;
    end
    if (!in_flight[key]) begin
      fail($sformatf("result channel %0d: no node in flight for ray id %0d tag %0d (extra or duplicate) %h",
                     channel, key >> 4, key & 15, result));
      return;
    end
    if (result[63:62] != 2'(channel))
      fail($sformatf("result on channel %0d for a node of column %0d: %s", channel, result[63:62],
                     describe(key)));
    results_checked++;
    hit = result[51:48];
    straddle = result[55:52];
    children_straddled += $countones(straddle);
    children_checked += 4;
    children_hit += $countones(hit);

    if (latency_check && straddle == 0) begin
      longint latency;
      latency = flight_first_valid[key] - flight_accepted[key];
      if (latency > latency_worst)
        latency_worst = latency;
      latency_count++;
      if (latency > 17)
        fail($sformatf("latency %0d cycles above 17 for %s", latency, describe(key)));
    end

    if (!flight_ray_known[key]) begin
      retire(key);
      return;
    end

    reference_test(flight_ray[key], flight_node[key], ref_hit, ref_entry);
    where = $sformatf("result %h on channel %0d, reference hit %b entries %h, %s", result, channel,
                      ref_hit, ref_entry, describe(key));
    check_resolution(key, straddle, where);
    for (int child = 0; child < 4; child++) begin
      logic [11:0] code;
      code = result[12 * child +: 12];
      if (flight_replay[key]) begin
        if (hit[child] != ref_hit[child])
          fail($sformatf("child %0d hit %0d, reference %0d: %s", child, hit[child], ref_hit[child], where));
      end else begin
        if (ref_hit[child] && !hit[child])
          fail($sformatf("child %0d misses, reference hits: %s", child, where));
        if (hit[child] && !ref_hit[child] && !straddle[child])
          fail($sformatf("child %0d hits without straddle, reference misses: %s", child, where));
        if (straddle[child] && !hit[child])
          fail($sformatf("child %0d straddles but is not reported as a hit with replay off: %s", child, where));
      end
      if (child_empty(flight_node[key], child) && (hit[child] || straddle[child]))
        fail($sformatf("empty child %0d is not a miss: %s", child, where));
      if (!hit[child]) begin
        if (code != MISS_CODE)
          fail($sformatf("child %0d misses with distance code %h: %s", child, code, where));
      end else if (ref_hit[child]) begin
        if (!(code_value(code) <= from32(ref_entry[child])))
          fail($sformatf("child %0d distance code %h above the reference entry %h: %s", child, code,
                         ref_entry[child], where));
        else if (flight_replay[key] && straddle[child] &&
                 code_value(code) != code_value(code_floor(from32(ref_entry[child]))))
          fail($sformatf("re-tested child %0d distance code %h, expected %h: %s", child, code,
                         code_floor(from32(ref_entry[child])), where));
      end
    end
    if (flight_exact[key])
      check_exact(key, result, where);
    retire(key);
  endfunction

  // clock edge: reset windows, handshakes, scoreboard
  always @(posedge gclk) begin
    bit closed;
    bit load_now;
    int load_slot;

    cycle++;
    if (cycle > watchdog_cycles && !finished) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      $error("BENCH FAIL watchdog");
      $finish;
    end

    if (!rst_n) begin
      if (rst_high_edges != 0)
        rst_low_edges = 0;
      rst_low_edges++;
      rst_high_edges = 0;
    end else begin
      rst_high_edges++;
      if (rst_high_edges == 5)
        domain_judged = 1'b1;
    end

    // the domain's flops take their reset values on the third edge after rst_n falls,
    // so from the edge after that until the fourth edge after rst_n rises every ready
    // and result valid must be low.
    closed = (!rst_n && rst_low_edges >= 4) || (rst_n && rst_high_edges <= 4);
    if (closed || gclk_closed_expected) begin
      if (ray_ready !== 1'b0 || node_ready !== 4'b0 || (closed && result_valid !== 4'b0))
        fail($sformatf("port open while closed: ray_ready %b node_ready %b result_valid %b",
                       ray_ready, node_ready, result_valid));
    end

    if (domain_judged && rst_n && ready_seen_valid) begin
      if (ray_ready !== ray_ready_at_fall || node_ready !== node_ready_at_fall)
        fail($sformatf("ready changed between the falling and rising gclk edge: ray %b to %b, node %b to %b",
                       ray_ready_at_fall, ray_ready, node_ready_at_fall, node_ready));
    end

    ray_taken = 1'b0;
    node_taken = '0;
    load_now = 1'b0;
    load_slot = 0;
    if (domain_judged) begin
      if ($isunknown(ray_ready) || $isunknown(node_ready) || $isunknown(result_valid))
        fail($sformatf("unknown handshake: ray_ready %b node_ready %b result_valid %b",
                       ray_ready, node_ready, result_valid));

      // results first: a result and a reset entry at one edge still counts
      for (int k = 0; k < 4; k++) begin
        if (result_valid[k] === 1'b1) begin
          int key;
          key = int'(result_data[k][63:56]);
          if (in_flight[key] && flight_first_valid[key] < 0)
            flight_first_valid[key] = cycle;
          if (hold_check && rst_n && result_was_valid[k] && result_data[k] !== result_last[k])
            fail($sformatf("result channel %0d changed %h to %h before its transfer", k,
                           result_last[k], result_data[k]));
        end else if (hold_check && rst_n && result_was_valid[k]) begin
          fail($sformatf("result channel %0d dropped valid before its transfer (%h)", k, result_last[k]));
        end
        result_was_valid[k] = result_valid[k] === 1'b1 && result_ready[k] !== 1'b1;
        result_last[k] = result_data[k];
        if (result_valid[k] === 1'b1 && result_ready[k] === 1'b1)
          check_result(k, result_data[k]);
      end

      // ray channel before nodes: a load applies to nodes of the same cycle
      if (ray_valid && ray_ready === 1'b1) begin
        ray_taken = 1'b1;
        if (ray_config) begin
          configs_accepted++;
          if (ray_data[7:0] == 8'h00)
            replay_enable = ray_data[32];
          for (int slot = 0; slot < 16; slot++)
            if (last_node_cycle[slot] == cycle - 1)
              config_between_nodes++;
        end else begin
          loads_accepted++;
          slot_ray[ray_id] = ray_data;
          slot_loaded[ray_id] = 1'b1;
          load_now = 1'b1;
          load_slot = int'(ray_id);
          if (last_node_cycle[ray_id] == cycle - 1)
            node_then_load++;
          last_load_cycle[ray_id] = cycle;
        end
        if (first_accept_after_reset < 0)
          first_accept_after_reset = rst_high_edges;
      end else if (ray_valid) begin
        ray_stall_cycles++;
      end

      for (int k = 0; k < 4; k++) begin
        if (node_valid[k] && node_ready[k] === 1'b1) begin
          int key;
          int slot;
          node_taken[k] = 1'b1;
          key = int'({node_data[k][315:312], node_data[k][319:316]});
          slot = int'(node_data[k][315:312]);
          if (in_flight[key])
            fail($sformatf("bench reused key %0d while in flight", key));
          in_flight[key] = 1'b1;
          flight_count++;
          nodes_accepted++;
          flight_node[key] = node_data[k];
          flight_ray[key] = slot_ray[slot];
          flight_ray_known[key] = slot_loaded[slot];
          flight_replay[key] = replay_enable;
          flight_accepted[key] = cycle;
          flight_first_valid[key] = -1;
          flight_exact[key] = offered_exact[k];
          flight_expected[key] = {offered_expected[k][63:60], node_data[k][319:316], offered_expected[k][55:0]};
          flight_compared[key] = offered_compared[k];
          if (load_now && load_slot == slot)
            same_cycle_load_node++;
          if (last_load_cycle[slot] == cycle - 1)
            load_then_node++;
          if (configs_accepted > 0 && ray_taken && ray_config)
            config_between_nodes++;
          last_node_cycle[slot] = cycle;
          if (first_accept_after_reset < 0)
            first_accept_after_reset = rst_high_edges;
        end
      end
    end

    // the domain enters reset: everything in flight is dropped
    if (!rst_n && rst_low_edges == 3)
      drop_all();
    flight_sum += flight_count;
  end

  function automatic void drop_all();
    for (int key = 0; key < 256; key++) begin
      in_flight[key] = 1'b0;
      key_reserved[key] = 1'b0;
    end
    flight_count = 0;
    for (int k = 0; k < 4; k++)
      if (node_valid[k])
        key_reserved[int'({node_data[k][315:312], node_data[k][319:316]})] = 1'b1;
    for (int slot = 0; slot < 16; slot++)
      slot_loaded[slot] = 1'b0;
    replay_enable = 1'b1;
    for (int k = 0; k < 4; k++)
      result_was_valid[k] = 1'b0;
    domain_judged = 1'b0;
    first_accept_after_reset = -1;
  endfunction

  // drivers
  typedef enum int {ITEM_DATA, ITEM_REALISTIC, ITEM_STRADDLE, ITEM_TRAVERSAL} item_kind_t;

  typedef struct {
    item_kind_t kind;
    logic [319:0] data;
    logic [3:0] ray_id;
    logic [3:0] mask;
    bit fixed_tag;
    bit exact;
    logic [63:0] expected;
    logic [7:0] compared;
  } node_item_t;

  // trigger: 0 at once, 1 with the last node queued on trigger_channel,
  // 2 in the cycle after a node of slot trigger_slot is accepted
  typedef struct {
    bit is_config;
    logic [3:0] ray_id;
    logic [255:0] data;
    int trigger;
    int trigger_channel;
    int trigger_slot;
  } ray_item_t;

  node_item_t node_queue [4][$];
  ray_item_t ray_queue [$];
  int node_percent [4];
  int ray_percent = 100;
  int ready_percent [4];
  int ready_low_burst [4];
  int tag_pointer [16];
  bit drivers_on = 1'b0;
  bit [3:0] offered_exact = '0;
  logic [63:0] offered_expected [4];
  logic [7:0] offered_compared [4];

  // node streams: 0 off, 1 traversal, 2 mixed with straddles, 3 straddle every node,
  // 4 random fields
  int stream_mode [4];
  int stream_left [4];
  int stream_straddle_percent = 0;
  int stream_rows [4];

  // ray stream: 1 random rays, 2 rays from the virus's ray vectors
  int ray_stream_left = 0;
  int ray_stream_mode = 0;
  int ray_stream_slot = 0;
  logic [15:0] ray_stream_slots = 16'hFFFF;

  // traversal of each slot's ray: node width exponent and position along the path, from
  // 10 (position 0) to 1,000 (position 1) node widths on a log scale
  logic [255:0] traversal_ray [16];
  int traversal_exponent [16];
  real traversal_position [16];

  initial
    for (int k = 0; k < 4; k++) begin
      offered_expected[k] = '0;
      offered_compared[k] = '0;
      channel_accepted[k] = 0;
      node_percent[k] = 100;
      ready_percent[k] = 100;
      ready_low_burst[k] = 0;
      stream_mode[k] = 0;
      stream_left[k] = 0;
      stream_rows[k] = 0;
    end

  // every table is cleared at time zero, because netlist runs start the bench's
  // variables from random values
  initial begin
    for (int key = 0; key < 256; key++) begin
      key_reserved[key] = 1'b0;
      in_flight[key] = 1'b0;
      flight_ray_known[key] = 1'b0;
      flight_replay[key] = 1'b0;
      flight_accepted[key] = 0;
      flight_first_valid[key] = -1;
      flight_exact[key] = 1'b0;
      flight_expected[key] = '0;
      flight_compared[key] = '0;
    end
    for (int k = 0; k < 4; k++) begin
      result_was_valid[k] = 1'b0;
      result_last[k] = '0;
    end
    for (int tile = 0; tile < 8; tile++)
      for (int child = 0; child < 4; child++) begin
        clear_hit_seen[tile][child] = 0;
        clear_miss_seen[tile][child] = 0;
        for (int verdict = 0; verdict < 3; verdict++)
          exact_seen[tile][child][verdict] = 0;
      end
  end

  initial
    for (int slot = 0; slot < 16; slot++) begin
      slot_ray[slot] = '0;
      slot_loaded[slot] = 1'b0;
      last_node_cycle[slot] = -10;
      last_load_cycle[slot] = -10;
      tag_pointer[slot] = 0;
      traversal_ray[slot] = '0;
      traversal_exponent[slot] = 124;
      traversal_position[slot] = 0.0;
    end

  function automatic int free_tag(input int ray);
    for (int step = 0; step < 16; step++) begin
      int tag;
      tag = (tag_pointer[ray] + step) & 15;
      if (!key_reserved[ray * 16 + tag]) begin
        tag_pointer[ray] = (tag + 1) & 15;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic logic [3:0] stream_ray_id(input int channel);
    logic [3:0] id;
    stream_rows[channel]++;
    id = {2'(channel), 1'(stream_rows[channel] & 1), 1'(random_below(2))};
    return id;
  endfunction

  // node vectors for the virus, one 320-bit node a line, taken in file order by the
  // channel of their ray id; tags are given afresh
  logic [319:0] node_vectors [0:4095];
  int node_vector_count = 0;
  int node_vector_next [4];

  task automatic read_node_vectors(input string path);
    for (int i = 0; i < 4096; i++)
      node_vectors[i] = '0;
    $readmemh(path, node_vectors);
    node_vector_count = 0;
    while (node_vector_count < 4096 && !$isunknown(node_vectors[node_vector_count]) &&
           node_vectors[node_vector_count] != 0)
      node_vector_count++;
    for (int k = 0; k < 4; k++)
      node_vector_next[k] = 0;
    $display("%0d node vectors read from %s", node_vector_count, path);
    if (node_vector_count == 0)
      fail($sformatf("no node vectors in %s", path));
  endtask

  // ray vectors for the virus: 16 rays a round, slot 0 to 15 in turn. The first round is
  // loaded at the start, and the reloads of each slot take the later rounds in a cycle.
  logic [255:0] ray_vectors [0:1023];
  int ray_vector_rounds = 0;
  int ray_vector_reloads [16];

  task automatic read_ray_vectors(input string path);
    int count;
    for (int i = 0; i < 1024; i++)
      ray_vectors[i] = '0;
    $readmemh(path, ray_vectors);
    count = 0;
    while (count < 1024 && !$isunknown(ray_vectors[count]) && ray_vectors[count] != 0)
      count++;
    ray_vector_rounds = count / 16;
    for (int slot = 0; slot < 16; slot++)
      ray_vector_reloads[slot] = 0;
    $display("%0d ray vectors read from %s", count, path);
    if (ray_vector_rounds < 2)
      fail($sformatf("fewer than two rounds of 16 ray vectors in %s", path));
  endtask

  // plusargs of the chosen node vectors, from their header line "// plusargs ..."
  function automatic string vector_plusargs(input string path);
    int file;
    string line;
    string prefix;
    prefix = "// plusargs ";
    file = $fopen(path, "r");
    if (file == 0)
      return "";
    while ($fgets(line, file) != 0)
      if (line.len() > prefix.len() && line.substr(0, prefix.len() - 1) == prefix) begin
        $fclose(file);
        return line.substr(prefix.len(), line.len() - 1);
      end
    $fclose(file);
    return "";
  endfunction

  // the text of +name= in a plusargs line, up to the next blank, or "" when it is absent
  function automatic string plusarg_text(input string plusargs, input string name);
    string key;
    key = {"+", name, "="};
    for (int i = 0; i + key.len() <= plusargs.len(); i++)
      if (plusargs.substr(i, i + key.len() - 1) == key) begin
        int last;
        last = i + key.len();
        while (last < plusargs.len() && plusargs.getc(last) != " " && plusargs.getc(last) != "\n")
          last++;
        if (last == i + key.len())
          return "";
        return plusargs.substr(i + key.len(), last - 1);
      end
    return "";
  endfunction

  // the window of the chosen node vectors, from their header, so that power is taken over it
  task automatic report_vector_window(input string path);
    int file;
    int first_cycle;
    int last_cycle;
    real from_ns;
    real to_ns;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      return;
    while ($fgets(line, file) != 0)
      if ($sscanf(line, "// cycles %d to %d, %f to %f ns", first_cycle, last_cycle, from_ns, to_ns) == 4) begin
        $display("FIGURE virus_window_from_ns %0.3f", from_ns);
        $display("FIGURE virus_window_to_ns %0.3f", to_ns);
      end
    $fclose(file);
  endtask

  function automatic node_item_t next_stream_item(input int channel);
    node_item_t item;
    item.fixed_tag = 1'b0;
    item.exact = 1'b0;
    item.expected = '0;
    item.compared = '0;
    item.data = '0;
    item.mask = '0;
    if (node_vector_count > 0) begin
      for (int step = 0; step < node_vector_count; step++) begin
        logic [319:0] word;
        word = node_vectors[node_vector_next[channel]];
        node_vector_next[channel] = (node_vector_next[channel] + 1) % node_vector_count;
        if (word[315:314] == 2'(channel)) begin
          item.kind = ITEM_DATA;
          item.ray_id = word[315:312];
          item.data = word;
          return item;
        end
      end
    end
    item.ray_id = stream_ray_id(channel);
    item.kind = stream_mode[channel] == 1 ? ITEM_TRAVERSAL : ITEM_REALISTIC;
    if (stream_mode[channel] == 3 ||
        (stream_mode[channel] == 2 && random_chance(stream_straddle_percent))) begin
      item.kind = ITEM_STRADDLE;
      item.mask = random_mask(stream_mode[channel] == 3 ? 2 + int'(random_below(3)) : 1);
    end
    return item;
  endfunction

  function automatic logic [319:0] build_node(input node_item_t item);
    logic [255:0] ray;
    ray = slot_ray[item.ray_id];
    case (item.kind)
      ITEM_REALISTIC: return realistic_node(ray);
      ITEM_STRADDLE: return straddle_node(ray, item.mask);
      ITEM_TRAVERSAL: return next_traversal_node(item.ray_id, ray);
      default: return item.data;
    endcase
  endfunction

  // A newly loaded ray starts near its origin with a node size of its own. Every node moves
  // the slot further along its path, and a traversal that passes 1,000 widths starts over.
  function automatic logic [319:0] next_traversal_node(input logic [3:0] slot, input logic [255:0] ray);
    real widths;
    if (ray != traversal_ray[slot]) begin
      traversal_ray[slot] = ray;
      traversal_exponent[slot] = 120 + int'(random_below(9));
      traversal_position[slot] = random_real(0.0, 0.1);
    end
    widths = 10.0 * $pow(100.0, traversal_position[slot]);
    traversal_position[slot] += random_real(0.0, 1.0 / 32.0);
    if (traversal_position[slot] >= 1.0)
      traversal_position[slot] -= 1.0;
    return traversal_node(ray, widths, traversal_exponent[slot]);
  endfunction

  function automatic ray_item_t next_stream_ray();
    ray_item_t item;
    item.is_config = 1'b0;
    item.trigger = 0;
    // the stream steps by five slots and passes over those outside ray_stream_slots
    for (int step = 0; step < 16 && !ray_stream_slots[ray_stream_slot]; step++)
      ray_stream_slot = (ray_stream_slot + 5) & 15;
    item.ray_id = 4'(ray_stream_slot);
    ray_stream_slot = (ray_stream_slot + 5) & 15;
    if (ray_stream_mode == 2) begin
      ray_vector_reloads[item.ray_id]++;
      item.data = ray_vectors[16 * (1 + (ray_vector_reloads[item.ray_id] - 1) % (ray_vector_rounds - 1)) +
                              int'(item.ray_id)];
    end else begin
      item.data = random_ray(100.0);
    end
    return item;
  endfunction

  // a reload keeps the slot's flat y origin and direction, so nodes built for the old
  // ray still straddle against the new one, while other bits of the ray change.
  function automatic logic [255:0] same_flat_ray(input logic [3:0] slot);
    logic [255:0] ray;
    ray = slot_ray[slot];
    ray[31:0] = bits32(from32(ray[31:0]) + random_real(-0.01, 0.01));
    ray[95:64] = bits32(from32(ray[95:64]) + random_real(-0.01, 0.01));
    ray[255:224] = bits32(random_real(1.0e29, 1.0e30));
    return ray;
  endfunction

  always @(negedge gclk) begin
    bit [3:0] offered;
    offered = '0;
    ray_ready_at_fall = ray_ready;
    node_ready_at_fall = node_ready;
    ready_seen_valid = 1'b1;
    if (drivers_on) begin
      // node channels
      for (int k = 0; k < 4; k++) begin
        if (node_valid[k] && node_taken[k]) begin
          node_valid[k] = 1'b0;
          node_taken[k] = 1'b0;
        end
        if (!node_valid[k] && random_chance(node_percent[k])) begin
          node_item_t item;
          bit have;
          have = 1'b0;
          if (node_queue[k].size() > 0) begin
            item = node_queue[k][0];
            have = 1'b1;
          end else if (stream_left[k] > 0) begin
            item = next_stream_item(k);
            node_queue[k].push_back(item);
            stream_left[k]--;
            have = 1'b1;
          end
          if (have) begin
            logic [319:0] data;
            int tag;
            data = build_node(item);
            if (item.fixed_tag)
              tag = int'(item.data[319:316]);
            else
              tag = free_tag(int'(item.ray_id));
            if (tag >= 0 && !key_reserved[int'(item.ray_id) * 16 + tag]) begin
              void'(node_queue[k].pop_front());
              key_reserved[int'(item.ray_id) * 16 + tag] = 1'b1;
              node_data[k] = set_key(data, item.ray_id, 4'(tag));
              node_valid[k] = 1'b1;
              offered_exact[k] = item.exact;
              offered_expected[k] = item.expected;
              offered_compared[k] = item.compared;
              offered[k] = 1'b1;
            end
          end
        end
      end

      // ray channel
      if (ray_valid && ray_taken) begin
        ray_valid = 1'b0;
        ray_taken = 1'b0;
      end
      if (!ray_valid && random_chance(ray_percent)) begin
        ray_item_t item;
        bit have;
        have = 1'b0;
        if (ray_queue.size() > 0) begin
          item = ray_queue[0];
          case (item.trigger)
            1: have = offered[item.trigger_channel] && node_queue[item.trigger_channel].size() == 0;
            2: have = last_node_cycle[item.trigger_slot] == cycle;
            default: have = 1'b1;
          endcase
          if (have)
            void'(ray_queue.pop_front());
        end else if (ray_stream_left > 0) begin
          item = next_stream_ray();
          ray_stream_left--;
          have = 1'b1;
        end
        if (have) begin
          ray_valid = 1'b1;
          ray_config = item.is_config;
          ray_id = item.ray_id;
          ray_data = item.data;
        end
      end
    end

    // result ready
    for (int k = 0; k < 4; k++) begin
      if (ready_low_burst[k] > 0) begin
        ready_low_burst[k]--;
        result_ready[k] = 1'b0;
      end else begin
        result_ready[k] = random_chance(ready_percent[k]);
      end
    end
  end

  // fill bus: fill_out must equal fill_in two fill_clk edges earlier
  logic [287:0] fill_history [3];
  int fill_edges = 0;
  int fill_checked = 0;
  bit fill_toggle = 1'b0;
  int fill_after_reset = -1;
  logic [287:0] fill_marker = '0;
  int fill_marker_seen = 0;

  always @(posedge fill_clk) begin
    if (fill_edges >= 2) begin
      if (fill_out !== fill_history[1])
        fail($sformatf("fill_out %h, expected %h from two fill_clk edges earlier", fill_out, fill_history[1]));
      else
        fill_checked++;
      if (fill_marker != 0 && fill_history[1] == fill_marker && fill_out === fill_marker)
        fill_marker_seen++;
    end
    fill_history[1] = fill_history[0];
    fill_history[0] = fill_in;
    fill_edges++;
  end

  // own generator, so the fill bus leaves the gclk stimulus alike in every simulator
  logic [31:0] fill_random = 32'h1234_5678;

  function automatic logic [287:0] fill_word();
    logic [287:0] word;
    for (int i = 0; i < 9; i++) begin
      fill_random ^= fill_random << 13;
      fill_random ^= fill_random >> 17;
      fill_random ^= fill_random << 5;
      word[32 * i +: 32] = fill_random;
    end
    return word;
  endfunction

  always @(negedge fill_clk) begin
    if (fill_rst_n !== 1'b1) begin
      fill_in = '0;
      fill_after_reset = 0;
    end else if (fill_after_reset == 0) begin
      // first cycle after the load-store unit's reset ends: a word to be traced
      fill_marker = fill_word() | 288'd1;
      fill_in = fill_marker;
      fill_after_reset = 1;
    end else if (fill_toggle) begin
      fill_in = ~fill_in;
    end else begin
      fill_in = fill_word();
    end
  end

  // TAP access
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset_by_tms();
    bit unused;
    for (int i = 0; i < 6; i++)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle to Run-Test/Idle
  task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    bit bit_out;
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    bit bit_out;
    bit unused;
    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  localparam logic [3:0] IR_EXTEST = 4'b0000;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SAMPLE = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h0B7D_0001;

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_shift_ir(code, captured);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("instruction register captured %b, low bits must be 01", captured));
  endtask

  task automatic check_idcode(input string when);
    logic [63:0] captured;
    tap_shift_dr(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE read %h %s, expected %h", captured[31:0], when, IDCODE_VALUE));
  endtask

  task automatic check_bypass(input logic [3:0] code);
    logic [63:0] captured;
    logic [63:0] pattern;
    tap_instruction(code);
    pattern = {random32(), random32()};
    tap_shift_dr(40, pattern, captured);
    if (captured[0] !== 1'b0 || captured[39:1] !== pattern[38:0])
      fail($sformatf("instruction %b: bypass shifted %h for %h", code, captured[39:0], pattern[39:0]));
  endtask

  // IDCODE selected and read with a pause in the middle of each shift
  task automatic check_idcode_paused();
    logic [3:0] instruction;
    logic [31:0] captured;
    bit bit_out;
    bit unused;
    instruction = IR_IDCODE;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 1 || i == 3, instruction[i], bit_out);
      if (i == 1) begin
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);

    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 15 || i == 31, 1'b0, bit_out);
      captured[i] = bit_out;
      if (i == 15) begin
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== IDCODE_VALUE)
      fail($sformatf("IDCODE read %h through Pause-IR and Pause-DR, expected %h", captured, IDCODE_VALUE));
  endtask

  // each shift entered from its capture state through Exit1 and Pause, so the captured
  // value waits in the register
  task automatic check_idcode_capture_paused();
    logic [3:0] instruction;
    logic [31:0] captured;
    bit bit_out;
    bit unused;
    instruction = IR_IDCODE;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, instruction[i], bit_out);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);

    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== IDCODE_VALUE)
      fail($sformatf("IDCODE read %h after Capture-DR, Exit1-DR and Pause-DR, expected %h", captured,
                     IDCODE_VALUE));
  endtask

  task automatic mbist_start_level(input bit level);
    logic [63:0] captured;
    tap_instruction(IR_MBIST_CTRL);
    tap_shift_dr(1, {63'b0, level}, captured);
  endtask

  task automatic mbist_status(output logic [15:0] status);
    logic [63:0] captured;
    tap_instruction(IR_MBIST_STATUS);
    tap_shift_dr(16, 64'h0, captured);
    status = captured[15:0];
    if (^status === 1'bx)
      fail($sformatf("MBIST status unknown %b", status));
  endtask

  task automatic mbist_wait_done(input int limit_us, output logic [15:0] status);
    realtime start;
    start = $realtime;
    status = '0;
    while (status[0] !== 1'b1) begin
      if ($realtime - start > real'(limit_us) * 1000.0) begin
        fail("MBIST done not seen");
        return;
      end
      repeat (50) @(posedge tck);
      mbist_status(status);
    end
  endtask

  // sequencing helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge gclk);
  endtask

  task automatic reset_gclk_domain(input real phase, input int low_cycles, input real release_phase);
    @(posedge gclk);
    #(gclk_period * phase);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge gclk);
    #(gclk_period * release_phase);
    rst_n = 1'b1;
    repeat (5) @(posedge gclk);
  endtask

  task automatic stop_streams();
    for (int k = 0; k < 4; k++)
      stream_left[k] = 0;
    ray_stream_left = 0;
  endtask

  function automatic bit channels_idle();
    bit idle;
    idle = ray_queue.size() == 0 && ray_stream_left == 0 && !ray_valid;
    for (int k = 0; k < 4; k++)
      idle &= node_queue[k].size() == 0 && stream_left[k] == 0 && !node_valid[k];
    return idle;
  endfunction

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((!channels_idle() || flight_count != 0) && waited < limit) begin
      @(posedge gclk);
      waited++;
    end
    if (flight_count != 0 || !channels_idle()) begin
      for (int key = 0; key < 256; key++)
        if (in_flight[key]) begin
          fail($sformatf("%0d results missing after %0d cycles, first: %s", flight_count, limit,
                         describe(key)));
          break;
        end
      if (flight_count == 0)
        fail("inputs still not accepted at the end of the run");
    end
  endtask

  task automatic send_ray(input logic [3:0] slot, input logic [255:0] ray);
    send_ray_when(slot, ray, 0, 0);
  endtask

  task automatic send_ray_when(input logic [3:0] slot, input logic [255:0] ray, input int trigger,
                               input int target);
    ray_item_t item;
    item.is_config = 1'b0;
    item.ray_id = slot;
    item.data = ray;
    item.trigger = trigger;
    item.trigger_channel = target;
    item.trigger_slot = target;
    ray_queue.push_back(item);
  endtask

  task automatic send_config(input bit enable, input logic [7:0] address);
    ray_item_t item;
    item.is_config = 1'b1;
    item.ray_id = 4'(random_below(16));
    item.data = make_config(address, {31'(random32()), enable});
    item.trigger = 0;
    ray_queue.push_back(item);
  endtask

  task automatic send_node(input logic [3:0] slot, input item_kind_t kind, input logic [3:0] mask,
                           input logic [319:0] data);
    node_item_t item;
    item.kind = kind;
    item.ray_id = slot;
    item.mask = mask;
    item.data = data;
    item.fixed_tag = 1'b0;
    item.exact = 1'b0;
    item.expected = '0;
    item.compared = '0;
    node_queue[slot[3:2]].push_back(item);
  endtask

  task automatic send_exact(input logic [3:0] slot, input logic [319:0] data, input logic [63:0] expected,
                            input logic [7:0] compared);
    node_item_t item;
    item.kind = ITEM_DATA;
    item.ray_id = slot;
    item.mask = '0;
    item.data = data;
    item.fixed_tag = 1'b0;
    item.exact = 1'b1;
    item.expected = expected;
    item.compared = compared;
    node_queue[slot[3:2]].push_back(item);
  endtask

  task automatic wait_rays_loaded();
    while (ray_queue.size() != 0 || ray_valid)
      @(posedge gclk);
    @(negedge gclk);
  endtask

  task automatic load_all_slots(input bit flat);
    for (int slot = 0; slot < 16; slot++)
      send_ray(4'(slot), flat ? flat_ray(100.0, slot[0]) : random_ray(100.0));
    wait_rays_loaded();
  endtask

  task automatic set_streams(input int mode, input int count);
    for (int k = 0; k < 4; k++) begin
      stream_mode[k] = mode;
      stream_left[k] = count;
    end
  endtask

  task automatic report_counts();
    $display("%0d cycles, nodes accepted %0d, results checked %0d, children hit %0d, straddled %0d, loads %0d, configs %0d",
             cycle, nodes_accepted, results_checked, children_hit, children_straddled, loads_accepted,
             configs_accepted);
  endtask

  // the rate of the ray channel and the virus's loaded slots can be set from the command line
  int ray_percent_override = -1;
  int ray_slots_override = -1;

  function automatic int pick(input int default_value, input int override_value);
    return override_value >= 0 ? override_value : default_value;
  endfunction

  always @(posedge gclk)
    for (int k = 0; k < 4; k++)
      if (node_valid[k] && node_ready[k] === 1'b1)
        channel_accepted[k]++;

  // Stall causes, judged from the ports. A node channel whose ready is low holds two
  // nodes, and the older one is the node that waits: it waits for a ray load of its own
  // slot accepted at most three cycles before it, for a result channel held up by a
  // re-test result or by result_ready in the last 40 cycles, or for its tile, which
  // takes one node every two cycles.
  typedef enum int {STALL_LOAD, STALL_RESULT, STALL_TILE, STALL_OTHER} stall_cause_t;

  longint stall_count [4][4];
  longint channel_offered [4];
  longint node_history_cycle [4][2];
  int node_history_slot [4][2];
  longint retest_result_cycle [4];
  longint result_held_cycle [4];

  initial
    for (int k = 0; k < 4; k++) begin
      for (int cause = 0; cause < 4; cause++)
        stall_count[k][cause] = 0;
      channel_offered[k] = 0;
      for (int i = 0; i < 2; i++) begin
        node_history_cycle[k][i] = -100;
        node_history_slot[k][i] = 0;
      end
      retest_result_cycle[k] = -100;
      result_held_cycle[k] = -100;
    end

  function automatic stall_cause_t stall_cause(input int channel);
    int slot;
    longint accepted;
    slot = node_history_slot[channel][1];
    accepted = node_history_cycle[channel][1];
    if (last_load_cycle[slot] <= accepted && last_load_cycle[slot] >= accepted - 3)
      return STALL_LOAD;
    if (retest_result_cycle[channel] >= cycle - 40 || result_held_cycle[channel] >= cycle - 40)
      return STALL_RESULT;
    if (node_history_slot[channel][0][1] == slot[1] && node_history_cycle[channel][0] == accepted + 1)
      return STALL_TILE;
    return STALL_OTHER;
  endfunction

  always @(posedge gclk)
    if (domain_judged && rst_n) begin
      for (int k = 0; k < 4; k++) begin
        if (node_valid[k]) begin
          channel_offered[k]++;
          if (node_ready[k] !== 1'b1)
            stall_count[k][stall_cause(k)]++;
        end
        if (result_valid[k] === 1'b1 && result_ready[k] !== 1'b1)
          result_held_cycle[k] = cycle;
        if (result_valid[k] === 1'b1 && result_ready[k] === 1'b1 && result_data[k][55:52] != 0 &&
            flight_replay[int'(result_data[k][63:56])])
          retest_result_cycle[k] = cycle;
      end
      for (int k = 0; k < 4; k++)
        if (node_valid[k] && node_ready[k] === 1'b1) begin
          node_history_cycle[k][1] = node_history_cycle[k][0];
          node_history_slot[k][1] = node_history_slot[k][0];
          node_history_cycle[k][0] = cycle;
          node_history_slot[k][0] = int'(node_data[k][315:312]);
        end
    end

  task automatic report_stalls(input longint start_cycle, input longint start_accepted [4],
                               input longint start_offered [4], input longint start_stall_count [4][4]);
    for (int k = 0; k < 4; k++)
      $display("channel %0d: %0d nodes accepted in %0d cycles, %0d cycles with a node offered, stalls: ray load %0d, result channel %0d, tile rate %0d, other %0d",
               k, channel_accepted[k] - start_accepted[k], cycle - start_cycle, channel_offered[k] - start_offered[k],
               stall_count[k][STALL_LOAD] - start_stall_count[k][STALL_LOAD],
               stall_count[k][STALL_RESULT] - start_stall_count[k][STALL_RESULT],
               stall_count[k][STALL_TILE] - start_stall_count[k][STALL_TILE],
               stall_count[k][STALL_OTHER] - start_stall_count[k][STALL_OTHER]);
  endtask

  task automatic report_window(input longint start_cycle, input longint start_accepted [4],
                               input longint start_stalls);
    $display("window of %0d cycles: nodes accepted per cycle %0.3f %0.3f %0.3f %0.3f, ray channel stalled %0d cycles",
             cycle - start_cycle,
             real'(channel_accepted[0] - start_accepted[0]) / real'(cycle - start_cycle),
             real'(channel_accepted[1] - start_accepted[1]) / real'(cycle - start_cycle),
             real'(channel_accepted[2] - start_accepted[2]) / real'(cycle - start_cycle),
             real'(channel_accepted[3] - start_accepted[3]) / real'(cycle - start_cycle),
             ray_stall_cycles - start_stalls);
  endtask

  // runs
  task automatic run_sustained();
    longint start_cycle;
    longint start_results;
    longint start_flight_sum;
    longint start_children;
    longint start_straddled;
    longint start_accepted [4];
    longint start_stalls;
    longint start_offered [4];
    longint start_stall_count [4][4];
    longint start_flight;
    longint accepted;
    int window;
    load_all_slots(1'b0);
    set_streams(1, 100000);

    // about one ray load in 16 cycles, one per 64 nodes. a load holds only the nodes of
    // its own slot while it waits, so the measured rate depends little on this.
    ray_percent = pick(6, ray_percent_override);
    ray_stream_mode = 1;
    ray_stream_left = 100000;
    wait_cycles(300);

    start_cycle = cycle;
    start_results = results_checked;
    start_flight_sum = flight_sum;
    start_children = children_checked;
    start_straddled = children_straddled;
    start_accepted = channel_accepted;
    start_stalls = ray_stall_cycles;
    start_offered = channel_offered;
    start_stall_count = stall_count;
    start_flight = flight_count;
    if (!$value$plusargs("window=%d", window))
      window = 1500;
    wait_cycles(window);
    report_window(start_cycle, start_accepted, start_stalls);
    report_stalls(start_cycle, start_accepted, start_offered, start_stall_count);
    // The rate counts nodes at acceptance, four box tests each, because every accepted
    // node gets exactly one result. Results counted in the same window differ from it by
    // the change in nodes in flight, mostly nodes under re-test at either end.
    accepted = 0;
    for (int k = 0; k < 4; k++)
      accepted += channel_accepted[k] - start_accepted[k];
    $display("nodes accepted %0d, results checked %0d, nodes in flight %0d at the start and %0d at the end",
             accepted, results_checked - start_results, start_flight, flight_count);
    $display("FIGURE box_tests_per_cycle %0.3f", 4.0 * real'(accepted) / real'(window));
    $display("nodes in flight %0.1f", real'(flight_sum - start_flight_sum) / real'(cycle - start_cycle));
    $display("straddle rate %0.4f%% of %0d children", 100.0 * real'(children_straddled - start_straddled) /
             real'(children_checked - start_children + 1), children_checked - start_children);
    if (children_checked - start_children < 4000)
      fail($sformatf("only %0d children checked in the window", children_checked - start_children));
    if (200 * (children_straddled - start_straddled) >= children_checked - start_children)
      fail($sformatf("straddle rate of the sustained workload %0d of %0d children, limit below 0.5%%",
                     children_straddled - start_straddled, children_checked - start_children));
    stop_streams();
    drain(2000);
  endtask

  // the random-field stream: nodes placed independently along random slots' rays
  task automatic run_stress();
    longint start_cycle;
    longint start_results;
    longint start_children;
    longint start_straddled;
    longint start_accepted [4];
    longint start_stalls;
    load_all_slots(1'b0);
    set_streams(4, 100000);
    ray_percent = pick(6, ray_percent_override);
    ray_stream_mode = 1;
    ray_stream_left = 100000;
    wait_cycles(300);

    start_cycle = cycle;
    start_results = results_checked;
    start_children = children_checked;
    start_straddled = children_straddled;
    start_accepted = channel_accepted;
    start_stalls = ray_stall_cycles;
    wait_cycles(1500);
    report_window(start_cycle, start_accepted, start_stalls);
    $display("stress: %0.3f box tests per cycle, straddle rate %0.4f%% of %0d children",
             4.0 * real'(results_checked - start_results) / 1500.0,
             100.0 * real'(children_straddled - start_straddled) / real'(children_checked - start_children + 1),
             children_checked - start_children);
    if (children_checked - start_children < 4000)
      fail($sformatf("only %0d children checked in the window", children_checked - start_children));
    stop_streams();
    drain(2000);
  endtask

  task automatic run_latency();
    load_all_slots(1'b0);
    wait_cycles(20);
    latency_check = 1'b1;
    for (int round = 0; round < 3; round++)
      for (int slot = 0; slot < 16; slot++) begin
        send_node(4'(slot), ITEM_REALISTIC, '0, '0);
        drain(200);
        wait_cycles(4);
      end
    latency_check = 1'b0;
    if (latency_count == 0)
      fail("no node without straddle to measure latency on");
    $display("FIGURE node_latency_cycles %0d", latency_worst);
    $display("latency measured on %0d nodes", latency_count);
  endtask

  task automatic run_order();
    logic [255:0] ray;
    // same cycle and adjacent cycles, tile 0 kept busy by its own nodes
    load_all_slots(1'b1);
    for (int round = 0; round < 12; round++) begin
      for (int i = 0; i < 6; i++)
        send_node(4'(i & 1), ITEM_STRADDLE, random_mask(1), '0);
      wait_cycles(2 + round % 3);
      @(negedge gclk);
      ray = flat_ray(100.0, round[0]);
      send_ray(4'd0, ray);
      if (round % 2 == 0)
        send_node(4'd0, ITEM_REALISTIC, '0, '0);
      wait_cycles(12);
    end

    // load offered with the last of several nodes for tile 0, or right after a node of its slot
    for (int round = 0; round < 12; round++) begin
      wait_rays_loaded();
      drain(400);
      for (int i = 0; i < (round % 3) * 2 + 1; i++)
        send_node(4'(i & 1), ITEM_REALISTIC, '0, '0);
      if (round % 2 == 0) begin
        send_node(4'd0, ITEM_REALISTIC, '0, '0);
        send_ray_when(4'd0, random_ray(50.0), 1, 0);
      end else begin
        send_ray_when(4'd0, random_ray(50.0), 2, 0);
      end
    end

    // configuration between two nodes of one ray
    wait_rays_loaded();
    drain(400);
    load_all_slots(1'b1);
    for (int round = 0; round < 8; round++) begin
      send_node(4'd4, ITEM_STRADDLE, random_mask(1), '0);
      while (node_queue[1].size() != 0)
        @(posedge gclk);
      send_config(round % 2 == 1, 8'h00);
      send_node(4'd4, ITEM_STRADDLE, random_mask(2), '0);
      wait_cycles(3);
    end
    send_config(1'b1, 8'h00);

    // ray skid buffer held full while straddles read the mirror
    wait_rays_loaded();
    drain(1000);
    set_streams(3, 40);
    wait_cycles(40);
    for (int i = 0; i < 24; i++) begin
      send_ray(4'(i % 16), same_flat_ray(4'(i % 16)));
      send_node(4'(i % 16), ITEM_STRADDLE, random_mask(1), '0);
    end
    drain(6000);

    // pairs of loads back to back while one tile of each column takes nodes back to back,
    // so a ray write can wait a cycle for its tile with the next load behind it
    for (int round = 0; round < 40; round++) begin
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 4; i++)
          send_node({2'(k), 1'(round), 1'(random_below(2))}, ITEM_REALISTIC, '0, '0);
      send_ray({2'(random_below(4)), 1'(round), 1'(random_below(2))}, random_ray(100.0));
      send_ray(4'(random_below(16)), random_ray(100.0));
      wait_cycles(int'(random_below(8)));
    end
    drain(6000);
    $display("order cases: load and node same cycle %0d, node then load %0d, load then node %0d, config between nodes %0d, ray stall cycles %0d",
             same_cycle_load_node, node_then_load, load_then_node, config_between_nodes, ray_stall_cycles);
    if (same_cycle_load_node == 0)
      fail("no load and node of one slot were accepted in the same cycle");
    if (node_then_load == 0)
      fail("no node was accepted one cycle before a load of its slot");
    if (config_between_nodes == 0)
      fail("no configuration packet was accepted next to a node");
  endtask

  task automatic run_straddle();
    load_all_slots(1'b1);
    for (int count = 2; count <= 4; count++) begin
      for (int round = 0; round < 6; round++)
        for (int k = 0; k < 4; k++) begin
          send_node({2'(k), 1'b0, 1'(round)}, ITEM_STRADDLE, random_mask(count), '0);
          send_node({2'(k), 1'b1, 1'(round)}, ITEM_STRADDLE, random_mask(count), '0);
        end
      drain(3000);
    end
    set_streams(2, 200);
    stream_straddle_percent = 30;
    drain(8000);
    if (children_straddled == 0)
      fail("no child straddled");
  endtask

  task automatic special_cases();
    logic [255:0] ray;
    logic [319:0] node;

    // infinite inverse direction on x with the origin inside, outside and on a plane,
    // both signed zeros
    for (int sign = 0; sign < 2; sign++) begin
      ray = make_ray(3.0, 0.0, 0.0, 0.0, 0.6, 0.8, 0.0, 1000.0);
      if (sign == 1)
        ray[127:96] = 32'hFF80_0000;
      send_ray(4'(sign), ray);
      wait_rays_loaded();
      node = '0;
      node = set_parent(node, 0, 2.0, 127 - 3);
      node = set_parent(node, 1, 4.0, 127 - 3);
      node = set_parent(node, 2, 6.0, 127 - 3);
      node = set_child(node, 0, 0, 0, 16);
      node = set_child(node, 1, 0, 8, 20);
      node = set_child(node, 2, 0, 9, 30);
      node = set_child(node, 3, 0, 0, 7);
      for (int child = 0; child < 4; child++) begin
        node = set_child(node, child, 1, 0, 60);
        node = set_child(node, child, 2, 0, 60);
      end
      send_node(4'(sign), ITEM_DATA, '0, node);
    end

    // origin -0 on a plane at +0, y inverse direction -inf
    ray = make_ray(-1.0, 0.0, 0.5, 0.8, 0.0, 0.6, 0.0, 1000.0);
    ray[63:32] = 32'h8000_0000;
    ray[159:128] = 32'hFF80_0000;
    send_ray(4'd2, ray);
    wait_rays_loaded();
    node = '0;
    node = set_parent(node, 0, 1.0, 127 - 2);
    node = set_parent(node, 1, 0.0, 127 - 2);
    node = set_parent(node, 2, 0.0, 127 - 2);
    for (int child = 0; child < 4; child++) begin
      node = set_child(node, child, 0, 0, 40);
      node = set_child(node, child, 2, 0, 40);
    end
    node = set_child(node, 0, 1, 0, 4);
    node = set_child(node, 1, 1, 1, 4);
    node = set_child(node, 2, 1, 0, 0);
    node = set_child(node, 3, 1, 3, 2);
    send_node(4'd2, ITEM_DATA, '0, node);

    // overflowing scale: s * r is infinite
    ray = make_ray(1.0, 1.0, 1.0, 0.25, 0.5, 0.8, 0.0, 1000.0);
    send_ray(4'd3, ray);
    wait_rays_loaded();
    node = '0;
    node = set_parent(node, 0, 0.0, 254);
    node = set_parent(node, 1, 1.5, 127 - 4);
    node = set_parent(node, 2, 2.0, 127 - 4);
    node = set_child(node, 0, 0, 0, 1);
    node = set_child(node, 1, 0, 2, 3);
    node = set_child(node, 2, 0, 0, 0);
    node = set_child(node, 3, 0, 0, 200);
    for (int child = 0; child < 4; child++) begin
      node = set_child(node, child, 1, 0, 255);
      node = set_child(node, child, 2, 0, 255);
    end
    send_node(4'd3, ITEM_DATA, '0, node);

    // p = 1024, scale 2^-15, o = 1024 + 2^-13 with infinite inverse on x
    ray = make_ray(1024.0 + power2(-13), 0.5, 0.5, 0.0, 0.6, 0.8, 0.0, 100.0);
    send_ray(4'd4, ray);
    wait_rays_loaded();
    node = '0;
    node = set_parent(node, 0, 1024.0, 127 - 15);
    node = set_parent(node, 1, 0.0, 127);
    node = set_parent(node, 2, 0.0, 127);
    node = set_child(node, 0, 0, 5, 20);
    node = set_child(node, 1, 0, 0, 3);
    node = set_child(node, 2, 0, 0, 2);
    node = set_child(node, 3, 0, 21, 40);
    for (int child = 0; child < 4; child++) begin
      node = set_child(node, child, 1, 0, 10);
      node = set_child(node, child, 2, 0, 10);
    end
    send_node(4'd4, ITEM_DATA, '0, node);

    // o = 0, p = -8 on y, scale 2^-3, r = 2^126 so A overflows
    ray = make_ray(0.0, 0.0, 0.0, 0.6, 0.0, 0.8, 0.0, 1000.0);
    ray[159:128] = bits32(power2(126));
    send_ray(4'd5, ray);
    wait_rays_loaded();
    node = '0;
    node = set_parent(node, 0, 2.0, 127 - 3);
    node = set_parent(node, 1, -8.0, 127 - 3);
    node = set_parent(node, 2, 3.0, 127 - 3);
    for (int child = 0; child < 4; child++) begin
      node = set_child(node, child, 0, 0, 100);
      node = set_child(node, child, 2, 0, 100);
    end
    node = set_child(node, 0, 1, 0, 64);
    node = set_child(node, 1, 1, 0, 255);
    node = set_child(node, 2, 1, 65, 255);
    node = set_child(node, 3, 1, 10, 63);
    send_node(4'd5, ITEM_DATA, '0, node);

    // nearly axis-parallel ray through a node 100 units away
    ray = make_ray(0.0, 0.0, 0.5, 1.0, power2(-20), 0.0, 0.0, 1000.0);
    send_ray(4'd6, ray);
    wait_rays_loaded();
    for (int variant = 0; variant < 4; variant++) begin
      node = '0;
      node = set_parent(node, 0, 100.0, 127 - 4);
      node = set_parent(node, 1, 100.0 * power2(-20) - 8.0 * power2(-24 + variant), 127 - 24 + variant);
      node = set_parent(node, 2, 0.0, 127 - 4);
      for (int child = 0; child < 4; child++) begin
        node = set_child(node, child, 0, 16 * child, 16 * child + 20);
        node = set_child(node, child, 1, 4 * child, 8 + 2 * child);
        node = set_child(node, child, 2, 4, 12);
      end
      send_node(4'd6, ITEM_DATA, '0, node);
    end
    node = '0;
    node = set_parent(node, 0, 100.0, 127 - 4);
    node = set_parent(node, 1, -100.0 * power2(-4), 127 - 4);
    node = set_parent(node, 2, 0.0, 127 - 4);
    for (int child = 0; child < 4; child++) begin
      node = set_child(node, child, 0, 16 * child, 16 * child + 20);
      node = set_child(node, child, 1, 0, 255 - 40 * child);
      node = set_child(node, child, 2, 4, 12);
    end
    send_node(4'd6, ITEM_DATA, '0, node);

    // origin on a y plane, so every child that the path crosses straddles, with entries
    // below zero from a negative t_min, and a subnormal origin read as zero
    for (int variant = 0; variant < 2; variant++) begin
      ray = make_ray(0.5, 0.0, 0.5, 0.6, 0.0, 0.8, -50.0, 1000.0);
      if (variant == 1) begin
        ray[63:32] = 32'h0000_0400;
        ray[95:64] = 32'h8000_0010;
      end
      send_ray(4'(9 + variant), ray);
      wait_rays_loaded();
      node = '0;
      node = set_parent(node, 0, -1.0, 127 - 4);
      node = set_parent(node, 1, 0.0, 127 - 4);
      node = set_parent(node, 2, -1.0, 127 - 4);
      if (variant == 1)
        node[63:32] = 32'h8000_0000;
      for (int child = 0; child < 4; child++) begin
        node = set_child(node, child, 0, 8 * child, 64 + 8 * child);
        node = set_child(node, child, 2, 4 * child, 60);
      end
      node = set_child(node, 0, 1, 0, 30);
      node = set_child(node, 1, 1, 0, 0);
      node = set_child(node, 2, 1, 10, 30);
      node = set_child(node, 3, 1, 0, 255);
      send_node(4'(9 + variant), ITEM_DATA, '0, node);
    end

    // exponent fields 0 and 255, and a subnormal parent origin
    ray = make_ray(0.25, 0.5, -3.0, 0.48, 0.6, 0.64, 0.0, 1000.0);
    send_ray(4'd11, ray);
    wait_rays_loaded();
    for (int variant = 0; variant < 3; variant++) begin
      node = '0;
      node = set_parent(node, 0, 0.25, 0);
      node = set_parent(node, 1, variant == 2 ? -power2(100) : 0.0, 255);
      node = set_parent(node, 2, 1.0, 127 - 2);
      if (variant == 1)
        node[31:0] = 32'h0000_1000;
      for (int child = 0; child < 4; child++) begin
        node = set_child(node, child, 0, 0, 255 - 60 * child);
        node = set_child(node, child, 1, 0, child);
        node = set_child(node, child, 2, 4 * child, 40);
      end
      send_node(4'd11, ITEM_DATA, '0, node);
    end

    // a plane sum that overflows and a plane difference that falls below 2^-126
    ray = make_ray(1.25 * power2(-126), 0.0, 0.5, 0.6, 0.8, 0.0, 0.0, 1000.0);
    send_ray(4'd12, ray);
    wait_rays_loaded();
    node = '0;
    node = set_parent(node, 0, 1.5 * power2(-126), 1);
    node = set_parent(node, 1, 1.5 * power2(127), 254);
    node = set_parent(node, 2, 0.0, 127 - 8);
    for (int child = 0; child < 4; child++) begin
      node = set_child(node, child, 0, 0, 100 + child);
      node = set_child(node, child, 1, 0, child);
      node = set_child(node, child, 2, 0, 255);
    end
    send_node(4'd12, ITEM_DATA, '0, node);

    // empty children, t_min > t_max, planes through the origin
    ray = make_ray(1.0, 2.0, 3.0, 0.5, -0.5, 0.7071, 0.0, 1000.0);
    send_ray(4'd7, ray);
    ray[223:192] = bits32(10.0);
    ray[255:224] = bits32(5.0);
    send_ray(4'd8, ray);
    wait_rays_loaded();
    for (int slot = 7; slot <= 8; slot++) begin
      node = '0;
      node = set_parent(node, 0, 1.0, 127 - 2);
      node = set_parent(node, 1, 2.0 - 255.0 * power2(-2), 127 - 2);
      node = set_parent(node, 2, 3.0, 127 - 2);
      node = set_child(node, 0, 0, 0, 8);
      node = set_child(node, 0, 1, 200, 255);
      node = set_child(node, 0, 2, 0, 8);
      node = set_child(node, 1, 0, 9, 8);
      node = set_child(node, 1, 1, 0, 255);
      node = set_child(node, 1, 2, 0, 255);
      node = set_child(node, 2, 0, 0, 0);
      node = set_child(node, 2, 1, 255, 255);
      node = set_child(node, 2, 2, 0, 0);
      node = set_child(node, 3, 0, 0, 40);
      node = set_child(node, 3, 1, 100, 255);
      node = set_child(node, 3, 2, 7, 3);
      send_node(4'(slot), ITEM_DATA, '0, node);
    end

    // no direction on any axis: only the origin is compared, and the entry is t_min
    ray = make_ray(0.75, -2.0, 5.5, 0.0, 0.0, 0.0, 1.5, 40.0);
    ray[127:96] = 32'hFF80_0000;
    send_ray(4'd13, ray);
    wait_rays_loaded();
    node = '0;
    node = set_parent(node, 0, 0.0, 127 - 3);
    node = set_parent(node, 1, -4.0, 127 - 3);
    node = set_parent(node, 2, 4.0, 127 - 3);
    for (int child = 0; child < 4; child++) begin
      node = set_child(node, child, 0, 0, 20);
      node = set_child(node, child, 1, 10, 30);
      node = set_child(node, child, 2, 0, 40);
    end
    node = set_child(node, 1, 0, 6, 20);
    node = set_child(node, 2, 1, 17, 30);
    node = set_child(node, 3, 2, 20, 40);
    send_node(4'd13, ITEM_DATA, '0, node);

    // t_max of zero and below zero, with children around, ahead of and behind the origin
    for (int variant = 0; variant < 2; variant++) begin
      ray = make_ray(0.5, 0.5, 0.5, 0.6, 0.8, 0.0, -3.0, variant == 0 ? 0.0 : -0.5);
      send_ray(4'd14, ray);
      wait_rays_loaded();
      node = '0;
      for (int axis = 0; axis < 3; axis++)
        node = set_parent(node, axis, -2.0, 127 - 4);
      for (int child = 0; child < 4; child++)
        for (int axis = 0; axis < 3; axis++)
          node = set_child(node, child, axis, 30, 50);
      node = set_child(node, 1, 0, 48, 80);
      node = set_child(node, 2, 0, 0, 20);
      node = set_child(node, 2, 1, 0, 80);
      node = set_child(node, 2, 2, 0, 80);
      node = set_child(node, 3, 0, 0, 40);
      node = set_child(node, 3, 1, 0, 40);
      send_node(4'd14, ITEM_DATA, '0, node);
    end

    // the only plane difference lies just above -1, so t0 rounded down to the step is -1
    ray = make_ray(1.0 - power2(-24), 0.5, 0.5, 1.0, 0.0, 0.0, 0.0, 10.0);
    send_ray(4'd13, ray);
    wait_rays_loaded();
    node = '0;
    node = set_parent(node, 0, 0.0, 127 - 8);
    node = set_parent(node, 1, 0.0, 127 - 4);
    node = set_parent(node, 2, 0.0, 127 - 4);
    for (int child = 0; child < 4; child++) begin
      node = set_child(node, child, 1, 0, 16);
      node = set_child(node, child, 2, 0, 16);
    end
    node = set_child(node, 0, 0, 0, 255);
    node = set_child(node, 1, 0, 100, 200);
    node = set_child(node, 2, 0, 0, 200);
    node = set_child(node, 3, 0, 250, 255);
    send_node(4'd13, ITEM_DATA, '0, node);

    // re-tested planes whose product rounds up to the next power of two, and one just
    // below 2^-126 that rounds up to it and is kept; the origin on a y plane makes them straddle
    for (int variant = 0; variant < 2; variant++) begin
      ray = make_ray(0.0, 0.5, 0.5, 1.0, 0.0, 0.0, 0.0, 100.0);
      ray[127:96] = variant == 0 ? 32'h3F00_0001 : 32'h3F00_0000;
      send_ray(4'd15, ray);
      wait_rays_loaded();
      node = '0;
      node = set_parent(node, 0, 0.0, variant == 0 ? 127 - 4 : 127 - 120);
      node[31:0] = variant == 0 ? 32'h407F_FFFF : 32'h00FF_FFFF;
      node = set_parent(node, 1, -3.5, 127 - 4);
      node = set_parent(node, 2, 0.0, 127 - 4);
      for (int child = 0; child < 4; child++) begin
        node = set_child(node, child, 0, 0, 40);
        node = set_child(node, child, 2, 0, 40);
      end
      node = set_child(node, 0, 1, 64, 80);
      node = set_child(node, 1, 1, 50, 64);
      node = set_child(node, 2, 1, 65, 80);
      node = set_child(node, 3, 1, 20, 100);
      send_node(4'd15, ITEM_DATA, '0, node);
    end

  endtask

  task automatic run_resolution();
    int exponent [16];
    int shape;
    int edge_found [5];
    for (int kind = 0; kind < 5; kind++)
      edge_found[kind] = 0;
    for (int round = 0; round < 7; round++) begin
      if (round == 1)
        send_config(1'b0, 8'h00);
      if (round == 2)
        send_config(1'b1, 8'h00);
      shape = round < 3 ? 0 : round < 5 ? round - 2 : 1;
      for (int slot = 0; slot < 16; slot++) begin
        logic [2:0] flat_axes;
        int choice;
        exponent[slot] = 112 + int'(random_below(24));
        choice = int'(random_below(10));
        flat_axes = '0;
        if (choice >= 5)
          flat_axes[random_below(3)] = 1'b1;
        if (choice >= 8)
          flat_axes[random_below(3)] = 1'b1;
        send_ray(4'(slot), resolution_ray(exponent[slot], flat_axes, shape));
      end
      wait_rays_loaded();
      for (int count = 0; count < 20; count++)
        for (int slot = 0; slot < 16; slot++) begin
          logic [319:0] node;
          if (round < 5) begin
            node = resolution_node(slot_ray[slot], exponent[slot], shape);
          end else begin
            int kind;
            int found;
            kind = int'(random_below(5));
            node = edge_node(slot_ray[slot], exponent[slot], kind, found);
            edge_found[kind] += found;
          end
          send_node(4'(slot), ITEM_DATA, '0, node);
        end
      drain(8000);
    end

    $display("resolution: %0d near results, clear hits %0d, clear misses %0d, within w/4 %0d, with axes without products: hits %0d misses %0d",
             near_results, clear_hits_checked, clear_misses_checked, close_margins_checked, flat_hits_checked,
             flat_misses_checked);
    for (int tile = 0; tile < 8; tile++)
      for (int child = 0; child < 4; child++)
        if (clear_hit_seen[tile][child] == 0 || clear_miss_seen[tile][child] == 0)
          fail($sformatf("tile %0d child %0d: %0d clear hits and %0d clear misses checked", tile, child,
                         clear_hit_seen[tile][child], clear_miss_seen[tile][child]));
    if (close_margins_checked < 200)
      fail($sformatf("only %0d clear children within w/4 of the bound", close_margins_checked));
    if (flat_hits_checked == 0 || flat_misses_checked == 0)
      fail("no clear hit or clear miss with an axis without products");
    $display("children within a few steps: between planes %0d, at t_min %0d, at t_max %0d; whole nodes beyond t_min %0d, beyond t_max %0d",
             edge_found[0], edge_found[1], edge_found[2], edge_found[3] / 4, edge_found[4] / 4);
    for (int kind = 0; kind < 5; kind++)
      if (edge_found[kind] < 100)
        fail($sformatf("only %0d children of edge kind %0d placed", edge_found[kind], kind));
  endtask

  // precision cases, one a line: {codes and verdicts compared, result with replay on, result
  // with replay off, node, ray}. A round loads one ray per slot and sends its nodes with replay
  // off and then on.
  logic [711:0] precision_cases [0:4095];

  task automatic send_precision_round(input int first, input int last);
    logic [255:0] ray [16];
    bit loaded [16];
    for (int slot = 0; slot < 16; slot++)
      loaded[slot] = 1'b0;
    for (int i = first; i < last; i++) begin
      int slot;
      slot = int'(precision_cases[i][571:568]);
      if (!loaded[slot])
        send_ray(4'(slot), precision_cases[i][255:0]);
      loaded[slot] = 1'b1;
      ray[slot] = precision_cases[i][255:0];
    end
    wait_rays_loaded();
    for (int slot = 0; slot < 16; slot++)
      if (loaded[slot] && slot_ray[slot] !== ray[slot])
        fail($sformatf("precision round from line %0d: slot %0d holds another ray", first, slot));
    for (int pass = 0; pass < 2; pass++) begin
      send_config(pass == 1, 8'h00);
      for (int i = first; i < last; i++)
        send_exact(precision_cases[i][571:568], precision_cases[i][575:256],
                   precision_cases[i][576 + 64 * pass +: 64], precision_cases[i][711:704]);
      drain(20000);
    end
  endtask

  task automatic run_precision();
    string path;
    int count;
    int first;
    logic [255:0] round_ray [16];
    bit round_loaded [16];
    if (!$value$plusargs("precision_vectors=%s", path))
      path = "tests/cases/precision.hex";
    for (int i = 0; i < 4096; i++)
      precision_cases[i] = '0;
    $readmemh(path, precision_cases);
    count = 0;
    while (count < 4096 && !$isunknown(precision_cases[count]) && precision_cases[count] != 0)
      count++;
    $display("%0d precision cases read from %s", count, path);
    if (count == 0)
      fail($sformatf("no precision cases in %s", path));

    // a round ends where a slot would need a second ray
    first = 0;
    for (int slot = 0; slot < 16; slot++)
      round_loaded[slot] = 1'b0;
    for (int i = 0; i <= count; i++) begin
      int slot;
      bit close;
      close = i == count;
      if (!close) begin
        slot = int'(precision_cases[i][571:568]);
        close = round_loaded[slot] && round_ray[slot] != precision_cases[i][255:0];
      end
      if (close && i > first) begin
        send_precision_round(first, i);
        first = i;
        for (int other = 0; other < 16; other++)
          round_loaded[other] = 1'b0;
      end
      if (i < count) begin
        round_loaded[slot] = 1'b1;
        round_ray[slot] = precision_cases[i][255:0];
      end
    end
    send_config(1'b1, 8'h00);
    drain(1000);

    $display("precision: %0d results, %0d verdicts and %0d codes compared with the model", exact_checked,
             exact_verdicts, exact_codes);
    if (exact_checked != 2 * count)
      fail($sformatf("%0d of %0d precision results compared", exact_checked, 2 * count));
    for (int tile = 0; tile < 8; tile++)
      for (int child = 0; child < 4; child++)
        if (exact_seen[tile][child][0] == 0 || exact_seen[tile][child][1] == 0 ||
            exact_seen[tile][child][2] == 0)
          fail($sformatf("tile %0d child %0d: %0d misses, %0d hits and %0d straddles compared", tile, child,
                         exact_seen[tile][child][0], exact_seen[tile][child][1], exact_seen[tile][child][2]));
  endtask

  task automatic run_special();
    load_all_slots(1'b0);
    special_cases();
    drain(3000);
    send_config(1'b0, 8'h00);
    special_cases();
    drain(3000);
    send_config(1'b1, 8'h00);
    load_all_slots(1'b1);
    set_streams(2, 60);
    stream_straddle_percent = 20;
    drain(4000);
  endtask

  task automatic run_reuse();
    // queue empty
    load_all_slots(1'b1);
    for (int round = 0; round < 3; round++) begin
      for (int load = 0; load < 5; load++) begin
        send_ray(4'd0, same_flat_ray(4'd0));
        send_node(4'd0, ITEM_STRADDLE, random_mask(1 + load % 2), '0);
        send_node(4'd0, ITEM_REALISTIC, '0, '0);
      end
      drain(3000);
    end

    // queue full: other columns keep it loaded and column 0 results are held back
    set_streams(3, 60);
    stream_left[0] = 0;
    wait_cycles(60);
    for (int round = 0; round < 2; round++) begin
      ready_low_burst[0] = 80;
      for (int load = 0; load < 5; load++) begin
        send_node(4'd1, ITEM_STRADDLE, random_mask(2), '0);
        send_ray(4'd1, same_flat_ray(4'd1));
        send_node(4'd1, ITEM_STRADDLE, random_mask(1), '0);
      end
      wait_cycles(100);
    end
    drain(10000);
  endtask

  task automatic run_config();
    int exponent [16];
    int edge_children;
    edge_children = 0;
    load_all_slots(1'b1);
    for (int round = 0; round < 16; round++) begin
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 3; i++)
          send_node({2'(k), 2'(random_below(4))}, ITEM_STRADDLE, random_mask(1 + i), '0);
      send_config(random_chance(50), random_chance(20) ? 8'(1 + random_below(255)) : 8'h00);
      wait_cycles(int'(random_below(30)));
    end
    send_config(1'b1, 8'h00);
    drain(8000);

    // a packet held up by the backlog of one column also holds the other columns' younger
    // nodes, whose children miss within a few steps, so they straddle and replay_enable
    // changes their hit mask
    for (int slot = 0; slot < 16; slot++) begin
      exponent[slot] = 112 + int'(random_below(24));
      send_ray(4'(slot), resolution_ray(exponent[slot], 3'b000, 1));
    end
    wait_rays_loaded();
    for (int round = 0; round < 6; round++) begin
      int busy;
      busy = 1 + round % 3;
      ready_low_burst[busy] = 200;
      for (int i = 0; i < 60; i++)
        send_node({2'(busy), 2'(random_below(4))}, ITEM_REALISTIC, '0, '0);
      wait_cycles(60);
      send_config(round % 2 == 1, 8'h00);
      for (int k = 0; k < 4; k++)
        if (k != busy)
          for (int i = 0; i < 8; i++) begin
            logic [3:0] slot;
            int found;
            slot = {2'(k), 2'(random_below(4))};
            send_node(slot, ITEM_DATA, '0, edge_node(slot_ray[slot], exponent[slot], int'(random_below(2)), found));
            edge_children += found;
          end
      drain(4000);
    end
    if (edge_children < 200)
      fail($sformatf("only %0d children placed within a few steps of a miss", edge_children));
    send_config(1'b1, 8'h00);
    drain(1000);
    if (configs_accepted < 10)
      fail("too few configuration packets accepted");
  endtask

  task automatic run_backpressure();
    load_all_slots(1'b1);
    set_streams(2, 250);
    stream_straddle_percent = 10;
    for (int k = 0; k < 4; k++) begin
      ready_percent[k] = 30 + 20 * k;
      node_percent[k] = 70;
    end
    for (int burst = 0; burst < 6; burst++) begin
      for (int k = 0; k < 4; k++)
        if (random_chance(60))
          ready_low_burst[k] = 50 + int'(random_below(250));
      wait_cycles(350);
    end
    for (int k = 0; k < 4; k++)
      ready_percent[k] = 100;
    drain(6000);
  endtask

  task automatic run_virus();
    longint start_cycle;
    longint start_accepted [4];
    longint start_stalls;
    longint start_straddled;
    string path;
    string header;
    int header_percent;
    logic [15:0] header_slots;
    if (!$value$plusargs("node_vectors=%s", path))
      path = "tests/cases/virus_nodes.hex";
    read_node_vectors(path);
    header = vector_plusargs(path);
    header_percent = plusarg_text(header, "ray_percent") == "" ? -1 : plusarg_text(header, "ray_percent").atoi();
    header_slots = plusarg_text(header, "ray_slots") == "" ? 16'hFFFF : 16'(plusarg_text(header, "ray_slots").atohex());
    report_vector_window(path);
    if (!$value$plusargs("ray_vectors=%s", path))
      path = "tests/cases/virus_rays.hex";
    read_ray_vectors(path);
    for (int slot = 0; slot < 16; slot++)
      send_ray(4'(slot), ray_vectors[slot]);
    wait_rays_loaded();
    fill_toggle = 1'b1;
    set_streams(2, 100000);
    ray_percent = pick(header_percent >= 0 ? header_percent : 6, ray_percent_override);
    ray_stream_slots = ray_slots_override >= 0 ? 16'(ray_slots_override) : header_slots;
    if (ray_stream_slots == 0)
      fail("the ray stream has no slot to load");
    $display("ray stream: loads offered in %0d%% of cycles onto slots %h", ray_percent, ray_stream_slots);
    ray_stream_mode = 2;
    ray_stream_left = 100000;
    wait_cycles(300);
    start_cycle = cycle;
    start_accepted = channel_accepted;
    start_stalls = ray_stall_cycles;
    start_straddled = children_straddled;
    wait_cycles(1200);
    report_window(start_cycle, start_accepted, start_stalls);
    $display("replays per cycle %0.3f, ceiling %0.3f", real'(children_straddled - start_straddled) / 1200.0,
             1.0 / 6.0);
    $display("virus: %0d nodes, %0d straddled children, %0d loads, %0d fill words checked",
             results_checked, children_straddled, loads_accepted, fill_checked);
    stop_streams();
    drain(6000);
  endtask

  task automatic run_mbist();
    logic [15:0] status;
    logic [15:0] first_status;
    logic [63:0] captured;

    // IDCODE after trst_n and after Test-Logic-Reset, then BYPASS and its aliases
    tap_reset_by_tms();
    check_idcode("after trst_n");
    tap_reset_by_tms();
    check_idcode("after Test-Logic-Reset");
    check_bypass(IR_BYPASS);
    check_bypass(IR_EXTEST);
    check_bypass(IR_SAMPLE);
    check_bypass(4'b0101);
    check_idcode_paused();
    check_idcode_capture_paused();
    mbist_status(status);
    if (status !== 16'h0)
      fail($sformatf("MBIST status %h before any run", status));

    // MBIST with traffic in flight that can finish: nothing is discarded
    load_all_slots(1'b0);
    set_streams(1, 30);
    wait_cycles(25);
    mbist_start_level(1'b1);
    mbist_wait_done(60, status);
    $display("MBIST status after a run with results taken: %h", status);
    if (status[3:0] !== 4'b0001 || status[15:11] !== 5'b0)
      fail($sformatf("MBIST status %h, expected done, no failure, nothing discarded", status));
    if (flight_count != 0)
      fail($sformatf("%0d nodes accepted before MBIST got no result", flight_count));
    gclk_closed_expected = 1'b1;
    wait_cycles(20);
    stop_streams();
    for (int k = 0; k < 4; k++)
      node_queue[k].delete();
    gclk_closed_expected = 1'b0;
    reset_gclk_domain(0.7, 5, 0.3);
    mbist_start_level(1'b0);

    // MBIST with traffic in flight and results held back
    load_all_slots(1'b1);
    set_streams(2, 40);
    stream_straddle_percent = 30;
    for (int k = 0; k < 4; k++)
      ready_percent[k] = 0;
    wait_cycles(30);
    hold_check = 1'b0;
    mbist_start_level(1'b1);
    mbist_wait_done(60, status);
    first_status = status;
    $display("MBIST status after a run with held results: %h", status);
    if (status[3:0] !== 4'b1001 || status[15:11] !== 5'b0)
      fail($sformatf("MBIST status %h, expected done, no failure, work discarded", status));
    gclk_closed_expected = 1'b1;
    wait_cycles(20);
    stop_streams();
    for (int k = 0; k < 4; k++)
      node_queue[k].delete();

    // rst_n reopens the domain; the start level still high must start nothing
    gclk_closed_expected = 1'b0;
    for (int k = 0; k < 4; k++)
      ready_percent[k] = 100;
    reset_gclk_domain(0.3, 6, 0.6);
    hold_check = 1'b1;
    load_all_slots(1'b1);
    set_streams(2, 30);
    drain(3000);
    mbist_status(status);
    if (status !== first_status)
      fail($sformatf("MBIST status %h after rst_n, expected the held %h", status, first_status));

    // injected fault in the straddle queue
    btu_sram_fault_pkg::fault_instance = "u_queue";
    btu_sram_fault_pkg::fault_address = 6'd37;
    btu_sram_fault_pkg::fault_bit = 8'd141;
    btu_sram_fault_pkg::fault_value = 1'b1;
    btu_sram_fault_pkg::fault_enable = 1'b1;
    mbist_start_level(1'b0);
    mbist_start_level(1'b1);
    mbist_wait_done(60, status);
    $display("MBIST status with a stuck bit in the queue: %h", status);
    if (status[3:0] !== 4'b0101 || status[10:4] !== {1'b1, 6'd37} || status[15:11] !== 5'b0)
      fail($sformatf("MBIST status %h, expected done, queue failed at address 37", status));
    first_status = status;

    // rst_n during a status read
    tap_instruction(IR_MBIST_STATUS);
    fork
      tap_shift_dr(16, 64'h0, captured);
      reset_gclk_domain(0.55, 4, 0.2);
    join
    if (captured[15:0] !== first_status)
      fail($sformatf("MBIST status read %h across rst_n, expected %h", captured[15:0], first_status));
    mbist_status(status);
    if (status !== first_status)
      fail($sformatf("MBIST status %h after rst_n, expected %h", status, first_status));
    btu_sram_fault_pkg::fault_enable = 1'b0;

    // injected fault in the ray mirror
    btu_sram_fault_pkg::fault_instance = "u_mirror";
    btu_sram_fault_pkg::fault_address = 6'd5;
    btu_sram_fault_pkg::fault_bit = 8'd200;
    btu_sram_fault_pkg::fault_value = 1'b0;
    btu_sram_fault_pkg::fault_enable = 1'b1;
    mbist_start_level(1'b0);
    mbist_start_level(1'b1);
    mbist_wait_done(60, status);
    $display("MBIST status with a stuck bit in the mirror: %h", status);
    if (status[3:0] !== 4'b0011 || status[10:4] !== {1'b0, 6'd5} || status[15:11] !== 5'b0)
      fail($sformatf("MBIST status %h, expected done, mirror failed at address 5", status));
    first_status = status;
    btu_sram_fault_pkg::fault_enable = 1'b0;
    reset_gclk_domain(0.25, 4, 0.5);

    // rst_n during MBIST stops it
    mbist_start_level(1'b0);
    mbist_start_level(1'b1);
    wait_cycles(400);
    reset_gclk_domain(0.8, 5, 0.4);
    mbist_status(status);
    if (status[0] === 1'b1 && status !== first_status)
      fail($sformatf("MBIST status %h after rst_n stopped a run, expected %h or not done", status,
                     first_status));
    load_all_slots(1'b0);
    set_streams(1, 20);
    drain(2000);

    // trst_n during MBIST clears the held status and resets the TAP to IDCODE
    mbist_start_level(1'b0);
    mbist_start_level(1'b1);
    wait_cycles(300);
    @(negedge tck);
    trst_n = 1'b0;
    @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b0;
    mbist_status(status);
    if (status !== 16'h0)
      fail($sformatf("MBIST status %h after trst_n during a run, expected clear", status));
    tap_reset_by_tms();
    check_idcode("after trst_n during MBIST");
    mbist_wait_done(60, status);
    reset_gclk_domain(0.45, 4, 0.7);
    load_all_slots(1'b0);
    set_streams(1, 20);
    drain(2000);
  endtask

  task automatic run_resets();
    real phases [4];
    phases[0] = 0.1;
    phases[1] = 0.35;
    phases[2] = 0.6;
    phases[3] = 0.85;
    load_all_slots(1'b1);
    stream_straddle_percent = 15;
    for (int k = 0; k < 4; k++)
      ready_percent[k] = 80;

    // rst_n alone at several phases, inputs offered throughout
    for (int round = 0; round < 4; round++) begin
      set_streams(2, 100000);
      ray_stream_mode = 1;
      ray_stream_left = 100000;
      ray_percent = 10;
      wait_cycles(60 + int'(random_below(40)));
      reset_gclk_domain(phases[round], 3 + round, phases[3 - round]);
      wait_cycles(10);
      $display("after rst_n: first transfer at edge %0d after release", first_accept_after_reset);
      stop_streams();
      load_all_slots(1'b1);
    end
    drain(3000);

    // fill_rst_n alone
    set_streams(2, 400);
    wait_cycles(50);
    for (int round = 0; round < 3; round++) begin
      @(negedge fill_clk);
      #(0.13 + 0.2 * round);
      fill_rst_n = 1'b0;
      repeat (3 + round) @(posedge fill_clk);
      #(0.07 + 0.25 * round);
      fill_marker_seen = 0;
      fill_rst_n = 1'b1;
      repeat (5) @(posedge fill_clk);
      if (fill_marker_seen != 1)
        fail("fill word of the first cycle after fill_rst_n was not delivered two edges later");
      wait_cycles(40);
    end

    // trst_n alone
    tap_reset_by_tms();
    tap_instruction(IR_BYPASS);
    #(7.3);
    trst_n = 1'b0;
    #(13.1);
    trst_n = 1'b1;
    begin
      bit unused;
      tap_step(1'b0, 1'b0, unused);
    end
    check_idcode("after trst_n in mid-traffic");
    drain(6000);
  endtask

  // main
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sustained";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("ray_percent=%d", ray_percent_override))
      ray_percent_override = -1;
    if (!$value$plusargs("ray_slots=%h", ray_slots_override))
      ray_slots_override = -1;
    random_seed(seed ^ test_name.len() * 7919);
    if (test_name == "mbist")
      watchdog_cycles = 200000;
    else if (test_name == "reuse" || test_name == "order")
      watchdog_cycles = 40000;
    check_reference();

    // all resets low, then released one domain at a time
    #(2.1);
    trst_n = 1'b1;
    fill_rst_n = 1'b1;
    repeat (8) @(posedge gclk);
    #(gclk_period * 0.4);
    rst_n = 1'b1;
    repeat (5) @(posedge gclk);
    @(negedge gclk);
    drivers_on = 1'b1;

    case (test_name)
      "sustained": run_sustained();
      "stress": run_stress();
      "latency": run_latency();
      "virus": run_virus();
      "order": run_order();
      "straddle": run_straddle();
      "special": run_special();
      "reuse": run_reuse();
      "mbist": run_mbist();
      "resets": run_resets();
      "backpressure": run_backpressure();
      "config": run_config();
      "resolution": run_resolution();
      "precision": run_precision();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if ($value$plusargs("also=%s", also_name)) begin
      if (also_name == "precision")
        run_precision();
      else
        fail($sformatf("unknown test %s", also_name));
    end

    finished = 1'b1;
    if (fill_checked < 10)
      fail("fill bus was not checked");
    report_counts();
    $display("fill words checked %0d", fill_checked);
    if (results_checked == 0)
      fail("no result was checked");
    // $error as well, so that the simulator's exit status shows the failure
    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
