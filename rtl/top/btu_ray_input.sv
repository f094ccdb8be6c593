module btu_ray_input (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             port_enable,
  input  logic             ray_valid,
  output logic             ray_ready,
  input  logic             ray_config,
  input  logic [3:0]       ray_id,
  input  logic [255:0]     ray_data,
  output logic [1:0]       node_stamp,
  output logic [1:0]       applied_stamp,
  output logic [15:0]      hold_first,
  output logic [15:0]      hold_second,
  input  logic [3:0]       node_head_older,
  input  logic [3:0]       node_head_behind,
  output logic [15:0]      load_applied,
  input  logic [7:0]       ray_write_held,
  input  logic [63:0]      count_zero,
  output logic [15:0][1:0] generation,
  output logic [15:0]      loaded,
  output logic             replay_enable,
  output logic [7:0]       ray_write_valid,
  input  logic [7:0]       ray_write_ready,
  output logic             ray_write_slot,
  output logic [255:0]     ray_write_data,
  output logic             mirror_wr_valid,
  input  logic             mirror_wr_ready,
  output logic [5:0]       mirror_wr_addr,
  output logic [255:0]     mirror_wr_data,
  output logic             empty
);

  logic            push;
  logic [1:0]      accept_stamp;
  logic            head_valid;
  logic [260:0]    head;
  logic            head_config;
  logic [3:0]      head_id;
  logic [1:0]      head_column;
  logic [2:0]      head_tile;
  logic [15:0][1:0] slot_generation;
  logic [15:0]     slot_loaded;
  logic [1:0]      head_generation;
  logic [1:0]      load_generation;
  logic            load_go;
  logic            mirror_pending;
  logic            mirror_fire;
  logic            write_taken;
  logic            write_free;
  logic            write_launch;
  logic            write_clk;
  logic [5:0]      write_address;
  logic            apply_load;
  logic            apply_config;
  logic            apply;
  logic [15:0]     next_free;
  logic [3:0]      item_config;
  logic [3:0][3:0] item_id;
  logic [1:0]      second_stamp;

  btu_skid_buffer #(.WIDTH(261)) u_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_enable(port_enable),
    .in_valid (ray_valid),
    .in_ready (ray_ready),
    .in_data  ({ray_config, ray_id, ray_data}),
    .out_valid(head_valid),
    .out_ready(apply),
    .out_data (head)
  );

  assign push = ray_valid & ray_ready;
  assign empty = ~head_valid & ~|ray_write_valid & ~mirror_pending;

  // acceptance order against the node channels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_stamp <= 2'd0;
      applied_stamp <= 2'd0;
    end else begin
      if (push)
        accept_stamp <= accept_stamp + 2'd1;
      if (apply)
        applied_stamp <= applied_stamp + 2'd1;
    end
  end

  // a node accepted in the same cycle as a ray item counts as younger
  assign node_stamp = accept_stamp + 2'(push);

  // kind and slot of each waiting item, by stamp
  always_ff @(posedge clk) begin
    if (push) begin
      item_config[accept_stamp] <= ray_config;
      item_id[accept_stamp] <= ray_id;
    end
  end

  // A node one item ahead of the applied count waits for the first waiting
  // item, and a node two ahead for both. A load holds only nodes of its own
  // slot, a configuration packet holds every node.
  assign second_stamp = applied_stamp + 2'd1;

  // A load applied in this cycle already releases its younger nodes, which
  // take the new generation below.
  for (genvar id = 0; id < 16; id++) begin : g_hold
    assign hold_first[id] = ~apply_load & (item_config[applied_stamp] | (item_id[applied_stamp] == 4'(id)));
    assign hold_second[id] = item_config[second_stamp] | (item_id[second_stamp] == 4'(id));
  end

  // head decode
  assign head_config = head[260];
  assign head_id = head[259:256];
  assign head_column = head_id[3:2];
  assign head_tile = {head_id[1], head_id[3:2]};
  assign head_generation = slot_generation[head_id];
  assign load_generation = head_generation + 2'd1;

  // A load starts when the older nodes of its column have been dispatched and
  // the count of the generation it takes is zero. It also waits while a node of
  // any column is already behind the applied count, so no stamp falls two items
  // behind, where two bits would read it as two ahead.
  assign load_go = head_valid & ~head_config & ~node_head_older[head_column] & ~|node_head_behind &
                   next_free[head_id];

  // A load is applied as it enters the ray write register, which serves every
  // tile and writes the mirror. The register is free after this edge when its
  // tile and the mirror have taken the write. ray_write_ready is the node
  // inputs' copy of each tile's ray_ready, because the tile's own register is
  // too far from here to release nodes in the same cycle.
  assign write_taken = |(ray_write_valid & ray_write_ready & ~ray_write_held);
  assign mirror_fire = mirror_pending & mirror_wr_ready;
  assign write_free = (~|ray_write_valid | write_taken) & (~mirror_pending | mirror_wr_ready);
  assign apply_load = load_go & write_free;
  assign apply_config = head_valid & head_config & ~|node_head_older;
  assign apply = apply_load | apply_config;
  assign write_launch = apply_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_write_valid <= 8'd0;
      mirror_pending <= 1'b0;
    end else if (write_launch) begin
      ray_write_valid <= 8'd1 << head_tile;
      mirror_pending <= 1'b1;
    end else begin
      if (write_taken)
        ray_write_valid <= 8'd0;
      if (mirror_fire)
        mirror_pending <= 1'b0;
    end
  end

  btu_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_launch),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    ray_write_slot <= head_id[0];
    ray_write_data <= head[255:0];
    write_address <= {head_id, load_generation};
  end

  // Re-test reads are six cycles apart, so the mirror has the ray long before
  // a node of the new generation can straddle.
  assign mirror_wr_valid = mirror_pending;
  assign mirror_wr_addr = write_address;
  assign mirror_wr_data = ray_write_data;

  // slot generations
  for (genvar id = 0; id < 16; id++) begin : g_slot
    logic applying;

    assign applying = apply_load & (head_id == 4'(id));
    assign load_applied[id] = applying;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_generation[id] <= 2'd0;
        slot_loaded[id] <= 1'b0;
      end else if (applying) begin
        slot_generation[id] <= slot_generation[id] + 2'd1;
        slot_loaded[id] <= 1'b1;
      end
    end

    // stamps for a node dispatched at this edge
    assign generation[id] = slot_generation[id] + 2'(applying);
    assign loaded[id] = slot_loaded[id] | applying;

    // The flag is set for the generation the slot holds after this edge, so it
    // is never stale when a load advances the slot.
    always_ff @(posedge clk) begin
      if (!rst_n)
        next_free[id] <= 1'b1;
      else if (applying)
        next_free[id] <= count_zero[{4'(id), slot_generation[id] + 2'd2}];
      else
        next_free[id] <= count_zero[{4'(id), slot_generation[id] + 2'd1}];
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      replay_enable <= 1'b1;
    else if (apply_config && head[7:0] == 8'h00)
      replay_enable <= head[32];
  end

endmodule
