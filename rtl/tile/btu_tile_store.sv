module btu_tile_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write,
  input  logic [319:0] node,
  input  logic [1:0]   gen,
  input  logic         replay_enable,
  output logic [2:0]   write_index,
  input  logic [2:0]   read_index,
  input  logic         read_upper,
  output logic [95:0]  read_offsets,
  input  logic         complete,
  input  logic [2:0]   complete_index,
  input  logic [47:0]  codes,
  input  logic [3:0]   hit,
  input  logic [3:0]   straddle,
  output logic         space_next,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  output logic [1:0]   res_gen,
  output logic         str_valid,
  input  logic         str_ready,
  output logic [255:0] str_data
);

  assign str_data[255:237] = '0;

  localparam int DEPTH = 8;

  logic [DEPTH-1:0] head_select;
  logic [2:0] tail;
  logic [3:0] count;
  logic [3:0] sent;

  logic [119:0] frame [8];
  logic [191:0] offsets [8];
  logic [3:0]   ray_id [8];
  logic [3:0]   tag [8];
  logic [1:0]   entry_gen [8];
  logic         entry_replay [8];
  logic [47:0]  entry_codes [8];
  logic [3:0]   entry_hit [8];
  logic [3:0]   entry_straddle [8];
  logic         done [8];

  assign write_index = tail;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic node_clk;
    logic result_clk;

    btu_clock_gate u_node_gate (
      .clk        (clk),
      .enable     (write && tail == 3'(i)),
      .test_enable(scan_en),
      .gated_clk  (node_clk)
    );

    btu_clock_gate u_result_gate (
      .clk        (clk),
      .enable     (complete && complete_index == 3'(i)),
      .test_enable(scan_en),
      .gated_clk  (result_clk)
    );

    logic [319:0] node_q;
    logic [2:0]   flags_q;
    logic [55:0]  result_q;
    logic         done_q;

    always_ff @(posedge node_clk) begin
      node_q <= node;
      flags_q <= {replay_enable, gen};
    end

    always_ff @(posedge result_clk) begin
      result_q <= {straddle, hit, codes};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done_q <= 1'b0;
      end else if (write && tail == 3'(i)) begin
        done_q <= 1'b0;
      end else if (complete && complete_index == 3'(i)) begin
        done_q <= 1'b1;
      end
    end

    assign frame[i] = node_q[119:0];
    assign offsets[i] = node_q[311:120];
    assign ray_id[i] = node_q[315:312];
    assign tag[i] = node_q[319:316];
    assign entry_gen[i] = flags_q[1:0];
    assign entry_replay[i] = flags_q[2];
    // values after this edge, so that the outputs can be registered from them
    logic completing;

    assign completing = complete && complete_index == 3'(i);
    assign entry_codes[i] = result_q[47:0];
    assign entry_hit[i] = completing ? hit : result_q[51:48];
    assign entry_straddle[i] = completing ? straddle : result_q[55:52];
    assign done[i] = completing || (done_q && !(write && tail == 3'(i)));
  end

  // child offsets for the plane stage
  logic [191:0] read_entry;

  assign read_entry = offsets[read_index];
  assign read_offsets = read_upper ? read_entry[191:96] : read_entry[95:0];

  // pointers
  logic             pop;
  logic             str_sent;
  logic [DEPTH-1:0] head_next;
  logic [3:0]       count_next;
  logic [3:0]       sent_next;

  assign str_sent = str_valid && str_ready;
  assign pop = (res_valid && res_ready) || (str_sent && str_data[188]);
  assign head_next = pop ? {head_select[DEPTH-2:0], head_select[DEPTH-1]} : head_select;
  assign count_next = count + (write ? 4'd1 : 4'd0) - (pop ? 4'd1 : 4'd0);
  assign sent_next = pop ? 4'd0 : str_sent ? (sent | (4'd1 << str_data[169:168])) : sent;
  assign space_next = count_next < 4'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_select <= DEPTH'(1);
      tail <= 3'd0;
      count <= 4'd0;
      sent <= 4'd0;
    end else begin
      if (write) begin
        tail <= tail + 3'd1;
      end
      head_select <= head_next;
      count <= count_next;
      sent <= sent_next;
    end
  end

  // next head entry, selected one-hot; the outputs are registers loaded from it
  logic [119:0] head_frame;
  logic [191:0] head_offsets;
  logic [3:0]   head_ray_id;
  logic [3:0]   head_tag;
  logic [1:0]   head_gen;
  logic         head_replay;
  logic [47:0]  stored_codes;
  logic [47:0]  head_codes;
  logic [3:0]   head_hit;
  logic [3:0]   head_straddle;
  logic         head_done;

  always_comb begin
    head_frame = '0;
    head_offsets = '0;
    head_ray_id = '0;
    head_tag = '0;
    head_gen = '0;
    head_replay = 1'b0;
    stored_codes = '0;
    head_hit = '0;
    head_straddle = '0;
    head_done = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      head_frame = head_frame | (frame[i] & {120{head_next[i]}});
      head_offsets = head_offsets | (offsets[i] & {192{head_next[i]}});
      head_ray_id = head_ray_id | (ray_id[i] & {4{head_next[i]}});
      head_tag = head_tag | (tag[i] & {4{head_next[i]}});
      head_gen = head_gen | (entry_gen[i] & {2{head_next[i]}});
      head_replay = head_replay | (entry_replay[i] & head_next[i]);
      stored_codes = stored_codes | (entry_codes[i] & {48{head_next[i]}});
      head_hit = head_hit | (entry_hit[i] & {4{head_next[i]}});
      head_straddle = head_straddle | (entry_straddle[i] & {4{head_next[i]}});
      head_done = head_done | (done[i] & head_next[i]);
    end
  end

  // The last distance codes arrive late, so they pass the entry select and take a
  // single mux in front of the output registers.
  assign head_codes = (complete && head_next[complete_index]) ? codes : stored_codes;

  // one result, or one straddle entry per straddling child
  logic       head_ready;
  logic       head_replays;
  logic [3:0] remaining;
  logic [1:0] child;
  logic [3:0] child_bit;
  logic       last;

  assign head_ready = count_next != 4'd0 && head_done;
  assign head_replays = head_replay && head_straddle != 4'd0;
  assign remaining = head_straddle & ~sent_next;
  assign child = remaining[0] ? 2'd0 : remaining[1] ? 2'd1 : remaining[2] ? 2'd2 : 2'd3;
  assign child_bit = remaining & ~(remaining - 4'd1);
  assign last = (remaining & ~child_bit) == 4'd0;

  // offsets of the next straddling child, selected one-hot
  logic [47:0] child_offsets;

  always_comb begin
    child_offsets = '0;
    for (int c = 0; c < 4; c++) begin
      child_offsets = child_offsets | (head_offsets[48*c+:48] & {48{child_bit[c]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      str_valid <= 1'b0;
    end else begin
      res_valid <= head_ready && !head_replays;
      str_valid <= head_ready && head_replays;
    end
  end

  always_ff @(posedge clk) begin
    res_data <= {head_ray_id, head_tag, head_straddle, head_hit | head_straddle, head_codes};
    res_gen <= head_gen;
    str_data[236:0] <= {head_codes, last, head_straddle, head_hit, head_tag, head_gen, head_ray_id, child, child_offsets, head_frame};
  end

endmodule
