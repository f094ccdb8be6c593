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
  input  logic [3:0]      load_applied,
  input  logic [1:0]      write_valid,
  output logic [1:0]      write_held,
  output logic [1:0]      tile_write_valid,
  output logic            dispatch_valid,
  output logic [1:0]      dispatch_slot,
  output logic [1:0]      dispatch_gen,
  output logic [1:0]      tile_valid,
  input  logic [1:0]      tile_ready,
  input  logic [1:0]      tile_rst_n,
  output logic [1:0]      tile_ray_ready,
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
  logic [3:0]   held_slots;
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

  // own valid registers keep logic off the tiles' in_valid pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      tile_valid <= 2'b00;
    end else if (node_take) begin
      held_valid <= 1'b1;
      tile_valid <= {head_slot[1], ~head_slot[1]};
    end else if (held_leave) begin
      held_valid <= 1'b0;
      tile_valid <= 2'b00;
    end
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

  for (genvar slot = 0; slot < 4; slot++) begin : g_held
    assign held_slots[slot] = held_valid & (held_slot == 2'(slot));
  end

  // A node of the load's slot that is held here when the load is applied is
  // older than the ray, so the ray write waits until that node has left.
  for (genvar row = 0; row < 2; row++) begin : g_write
    logic held_at_load;

    assign held_at_load = |(load_applied[2*row+:2] & held_slots[2*row+:2]);

    always_ff @(posedge clk) begin
      if (!rst_n)
        write_held[row] <= 1'b0;
      else
        write_held[row] <= (held_at_load | write_held[row]) & ~held_leave;
    end

    assign tile_write_valid[row] = write_valid[row] & ~write_held[row];
  end

  // Copy of each tile's ray_ready, low only in the cycle after the tile takes
  // a node while the one before it is still in stage 0.
  for (genvar row = 0; row < 2; row++) begin : g_copy
    logic node_write;
    logic stage_valid;
    logic waiting;

    assign node_write = tile_valid[row] & tile_ready[row];

    always_ff @(posedge clk) begin
      if (!tile_rst_n[row]) begin
        stage_valid <= 1'b0;
        waiting <= 1'b0;
        tile_ray_ready[row] <= 1'b0;
      end else begin
        stage_valid <= (node_write & ~stage_valid) | waiting;
        waiting <= node_write & stage_valid;
        tile_ray_ready[row] <= ~(node_write & stage_valid);
      end
    end
  end

  // in-flight count rises with the stamp
  assign dispatch_valid = node_take;
  assign dispatch_slot = head_slot;
  assign dispatch_gen = generation[head_slot];

  assign empty = ~head_valid & ~held_valid;

endmodule
