module btu_tile_distance #(
  parameter int PLANE_BITS = 12
) (
  input  logic                         miss,
  input  logic signed [PLANE_BITS+2:0] entry,
  input  logic                         usable,
  input  logic signed [28:0]           base_frame,
  input  logic [4:0]                   entry_shift,
  input  logic signed [11:0]           frame_lsb,
  input  logic [11:0]                  t_min_code,
  output logic [11:0]                  code
);

  localparam logic signed [PLANE_BITS+2:0] MINUS_INF = -((PLANE_BITS+3)'(1) <<< (PLANE_BITS + 2));

  function automatic logic [4:0] leading_one(input logic [17:0] value);
    leading_one = 5'd0;
    for (int i = 0; i < 18; i++) begin
      if (value[i]) begin
        leading_one = 5'(i);
      end
    end
  endfunction

  function automatic logic signed [12:0] code_key(input logic [11:0] value);
    code_key = value[11] ? -$signed({2'b0, value[10:0]}) : $signed({2'b0, value[10:0]});
  endfunction

  // t0 + entry * delta on the distance grid, rounded down once
  // t0 is exact on the fine grid, so only the entry term is rounded there, and the upper
  // bits are the exact sum rounded down.
  logic signed [PLANE_BITS+18:0] entry_scaled;
  logic signed [PLANE_BITS+18:0] entry_term;
  logic signed [30:0]            sum_fine;
  logic signed [18:0]            sum;
  logic [4:0]                    top_bit;
  logic [17:0]                   aligned;
  logic signed [11:0]            biased;
  logic [11:0]                   entry_code;

  assign entry_scaled = (PLANE_BITS+19)'(entry) <<< 16;
  assign entry_term = entry_scaled >>> entry_shift;
  assign sum_fine = 31'(base_frame) + 31'(entry_term);
  assign sum = sum_fine[30:12];
  assign top_bit = leading_one(sum[17:0]);
  assign aligned = sum[17:0] << (5'd17 - top_bit);
  assign biased = frame_lsb + $signed({7'd0, top_bit});
  assign entry_code = (biased <= 12'sd0) ? 12'h000 : (biased >= 12'sd255) ? 12'h7F7 : {1'b0, biased[7:0], aligned[16:14]};

  // both bounds lie below the reference entry, so the larger one is reported; a sum at or
  // below zero is left to t_min, which bounds a negative entry as well
  logic use_entry;

  assign use_entry = usable && entry != MINUS_INF && !sum[18] && sum != 19'sd0 && code_key(entry_code) > code_key(t_min_code);
  assign code = miss ? 12'h7F8 : use_entry ? entry_code : t_min_code;

endmodule
