module btu_tile_rebase (
  input  logic               value_zero,
  input  logic               value_sign,
  input  logic signed [11:0] value_shift,
  input  logic [25:0]        value_mant,
  input  logic               base_zero,
  input  logic               base_sign,
  input  logic signed [11:0] base_shift,
  input  logic [25:0]        base_mant,
  input  logic               widen,
  input  logic [4:0]         widen_shift,
  output logic signed [30:0] low,
  output logic signed [30:0] high,
  output logic               above,
  output logic               below
);

  function automatic logic [29:0] on_frame(input logic zero, input logic signed [11:0] shift, input logic [25:0] mant);
    logic [11:0]        right;
    logic [28:0]        magnitude;
    logic               inexact;
    right = 12'(-shift);
    magnitude = 29'd0;
    inexact = 1'b0;
    if (!zero) begin
      if (shift >= 12'sd0) begin
        magnitude = 29'(mant) << shift[1:0];
      end else if (right > 12'd25) begin
        inexact = 1'b1;
      end else begin
        magnitude = 29'(mant >> right[4:0]);
        inexact = (mant & ((26'd1 << right[4:0]) - 26'd1)) != 26'd0;
      end
    end
    on_frame = {inexact, magnitude};
  endfunction

  // both operands truncated onto the frame grid, each off by less than one unit
  logic [29:0]        value_grid;
  logic [29:0]        base_grid;
  logic signed [30:0] value_frame;
  logic signed [30:0] base_frame;
  logic signed [30:0] spread;
  logic signed [30:0] difference;
  logic               huge;

  assign value_grid = on_frame(value_zero, value_shift, value_mant);
  assign base_grid = on_frame(base_zero, base_shift, base_mant);
  assign huge = !value_zero && value_shift > 12'sd3;
  assign value_frame = value_sign ? -$signed({2'd0, value_grid[28:0]}) : $signed({2'd0, value_grid[28:0]});
  assign base_frame = base_sign ? -$signed({2'd0, base_grid[28:0]}) : $signed({2'd0, base_grid[28:0]});
  assign spread = $signed({29'd0, value_grid[29]}) + $signed({29'd0, base_grid[29]}) + (widen ? $signed(31'd1 << widen_shift) : 31'sd0);
  assign difference = value_frame - base_frame;
  assign low = difference - spread;
  assign high = difference + spread;
  assign above = huge && !value_sign;
  assign below = huge && value_sign;

endmodule
