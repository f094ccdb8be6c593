module btu_node_input (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            port_enable,
  input  logic            node_valid,
  output logic            node_ready,
  input  logic [319:0]    node_data,
  input  logic [1:0]      node_stamp,
  input  logic [1:0]      applied_stamp,
  input  logic [3:0]      hold_first,
  input  logic [3:0]      hold_second,
  output logic            head_older,
  output logic            head_behind,
  input  logic [3:0][1:0] generation,
  input  logic [3:0]      loaded,
  input  logic            replay_enable,
  output logic [3:0]      held_slots,
  output logic            dispatch_valid,
  output logic [1:0]      dispatch_slot,
  output logic [1:0]      dispatch_gen,
  output logic [1:0]      tile_valid,
  input  logic [1:0]      tile_ready,
  output logic [1:0]      tile_gen,
  output logic            tile_replay_enable,
  output logic [319:0]    tile_data,
  output logic            empty
);

  logic         head_valid;
  logic [321:0] head;
  logic [1:0]   head_stamp;
  logic [1:0]   head_ahead;
  logic [1:0]   head_slot;
  logic         head_waits;
  logic         node_take;
  logic         held_valid;
  logic         held_leave;
  logic         held_free;
  logic [1:0]   held_slot;
  logic         held_clk;

  btu_skid_buffer #(.WIDTH(322)) u_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_enable(port_enable),
    .in_valid (node_valid),
    .in_ready (node_ready),
    .in_data  ({node_stamp, node_data}),
    .out_valid(head_valid),
    .out_ready(node_take),
    .out_data (head)
  );

  // The ray id's column bits are ignored, the channel gives the column. A node
  // waits only for a configuration packet or a load of its own slot that was
  // accepted before it and is not yet applied. A node passed by a load of
  // another column is one item behind the applied count, which reads as three.
  assign head_stamp = head[321:320];
  assign head_ahead = head_stamp - applied_stamp;
  assign head_slot = head[313:312];
  assign head_behind = head_valid & (head_ahead == 2'd3);
  assign head_older = head_valid & (head_ahead == 2'd0 | head_ahead == 2'd3);
  assign head_waits = ((head_ahead == 2'd1 | head_ahead == 2'd2) & hold_first[head_slot]) |
                      (head_ahead == 2'd2 & hold_second[head_slot]);

  // dispatch register, shared by the column's two tiles
  assign held_slot = tile_data[313:312];
  assign held_leave = held_valid & tile_ready[held_slot[1]];
  assign held_free = ~held_valid | held_leave;
  assign node_take = head_valid & ~head_waits & held_free;

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else if (node_take)
      held_valid <= 1'b1;
    else if (held_leave)
      held_valid <= 1'b0;
  end

  btu_clock_gate u_gate (
    .clk        (clk),
    .enable     (node_take),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  // Generation and replay_enable are stamped here. A slot not loaded since
  // reset has no mirror entry, so its nodes are not re-tested.
  always_ff @(posedge held_clk) begin
    tile_data <= head[319:0];
    tile_gen <= generation[head_slot];
    tile_replay_enable <= replay_enable & loaded[head_slot];
  end

  // a ray write waits while a node of its slot is held here
  for (genvar slot = 0; slot < 4; slot++) begin : g_held
    assign held_slots[slot] = held_valid & (held_slot == 2'(slot));
  end

  assign tile_valid[0] = held_valid & ~held_slot[1];
  assign tile_valid[1] = held_valid & held_slot[1];

  // in-flight count rises with the stamp
  assign dispatch_valid = node_take;
  assign dispatch_slot = head_slot;
  assign dispatch_gen = generation[head_slot];

  assign empty = ~head_valid & ~held_valid;

endmodule
