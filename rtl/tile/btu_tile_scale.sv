module btu_tile_scale #(
  parameter int PLANE_BITS = 12
) (
  input  logic signed [30:0]            low,
  input  logic signed [30:0]            high,
  input  logic                          above,
  input  logic                          below,
  input  logic [3:0]                    shift,
  input  logic                          coarse,
  output logic signed [PLANE_BITS+11:0] low_units,
  output logic                          low_minus_inf,
  output logic signed [PLANE_BITS+11:0] high_units,
  output logic                          high_plus_inf
);

  localparam int CLAMP_BITS = PLANE_BITS + 13;
  localparam int WIDE_BITS = CLAMP_BITS + 15;
  localparam logic signed [WIDE_BITS-1:0] LIMIT = WIDE_BITS'(1) <<< (PLANE_BITS + 10);
  localparam logic signed [30:0] CLAMP = 31'(1) <<< (PLANE_BITS + 11);

  logic signed [CLAMP_BITS-1:0] low_clamped;
  logic signed [CLAMP_BITS-1:0] high_clamped;
  logic signed [WIDE_BITS-1:0]  low_wide;
  logic signed [WIDE_BITS-1:0]  high_wide;

  // A frame 16 or more units coarse arrives with the shift cut to four bits, which is too
  // small. A lower value that is not negative and an upper value that is not positive stay
  // bounds when shifted too little, and the other side is clamped out of the range.
  logic low_lost;
  logic high_lost;

  assign low_lost = coarse && low[30];
  assign high_lost = coarse && !high[30];

  // clamp first so that the shift keeps the sign of an overflow
  assign low_clamped = (low_lost || low < -CLAMP) ? CLAMP_BITS'(-CLAMP) : (low > CLAMP) ? CLAMP_BITS'(CLAMP) : CLAMP_BITS'(low);
  assign high_clamped = (high_lost || high > CLAMP) ? CLAMP_BITS'(CLAMP) : (high < -CLAMP) ? CLAMP_BITS'(-CLAMP) : CLAMP_BITS'(high);
  assign low_wide = WIDE_BITS'(low_clamped) <<< shift;
  assign high_wide = WIDE_BITS'(high_clamped) <<< shift;

  // lower bound: clamp down at the top, minus infinity below the range
  always_comb begin
    low_minus_inf = 1'b0;
    low_units = (PLANE_BITS+12)'(low_wide);
    if (below) begin
      low_minus_inf = 1'b1;
    end else if (above) begin
      low_units = (PLANE_BITS+12)'(LIMIT);
    end else if (low_wide < -LIMIT) begin
      low_minus_inf = 1'b1;
    end else if (low_wide > LIMIT) begin
      low_units = (PLANE_BITS+12)'(LIMIT);
    end
  end

  // upper bound: plus infinity above the range, clamp up at the bottom
  always_comb begin
    high_plus_inf = 1'b0;
    high_units = (PLANE_BITS+12)'(high_wide);
    if (above) begin
      high_plus_inf = 1'b1;
    end else if (below) begin
      high_units = (PLANE_BITS+12)'(-LIMIT);
    end else if (high_wide > LIMIT) begin
      high_plus_inf = 1'b1;
    end else if (high_wide < -LIMIT) begin
      high_units = (PLANE_BITS+12)'(-LIMIT);
    end
  end

endmodule
