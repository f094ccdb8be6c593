module btu_inflight_counts (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      dispatch_valid,
  input  logic [3:0][1:0] dispatch_slot,
  input  logic [3:0][1:0] dispatch_gen,
  input  logic [3:0]      result_valid,
  input  logic [3:0][1:0] result_slot,
  input  logic [3:0][1:0] result_gen,
  output logic [63:0]     zero,
  output logic            empty
);

  logic [3:0]      retire_valid;
  logic [3:0][1:0] retire_slot;
  logic [3:0][1:0] retire_gen;

  // A result transfer lowers its count one cycle late, which keeps the result
  // ready ports off the count adders. A late fall only makes a ray load wait longer.
  always_ff @(posedge clk) begin
    if (!rst_n)
      retire_valid <= '0;
    else
      retire_valid <= result_valid;
  end

  always_ff @(posedge clk) begin
    retire_slot <= result_slot;
    retire_gen <= result_gen;
  end

  // one count per ray id and generation, index {column, row, slot, gen}
  for (genvar column = 0; column < 4; column++) begin : g_column
    for (genvar ray_slot = 0; ray_slot < 4; ray_slot++) begin : g_slot
      for (genvar gen = 0; gen < 4; gen++) begin : g_gen
        localparam int INDEX = 16 * column + 4 * ray_slot + gen;

        logic       increment;
        logic       decrement;
        logic [6:0] count;

        assign increment = dispatch_valid[column] & (dispatch_slot[column] == 2'(ray_slot)) & (dispatch_gen[column] == 2'(gen));
        assign decrement = retire_valid[column] & (retire_slot[column] == 2'(ray_slot)) & (retire_gen[column] == 2'(gen));

        always_ff @(posedge clk) begin
          if (!rst_n)
            count <= 7'd0;
          else if (increment && !decrement)
            count <= count + 7'd1;
          else if (decrement && !increment)
            count <= count - 7'd1;
        end

        assign zero[INDEX] = count == 7'd0;
      end
    end
  end

  assign empty = &zero;

endmodule
