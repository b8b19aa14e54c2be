// Q32.32 sum to Q16.16 word, round to nearest even, then saturate

module fdd_round_sat (
  input  logic [63:0] sum,
  output logic [31:0] result,
  output logic        clamped
);

  logic [47:0] truncated;
  logic [15:0] fraction;
  logic        round_up;
  logic [48:0] rounded;
  logic        above_range;
  logic        below_range;

  assign truncated = sum[63:16];
  assign fraction = sum[15:0];

  // Ties go up only when the truncated value is odd
  assign round_up = fraction[15] & ((|fraction[14:0]) | truncated[0]);
  assign rounded = {truncated[47], truncated} + {48'b0, round_up};

  assign above_range = ~rounded[48] & (|rounded[47:31]);
  assign below_range = rounded[48] & ~(&rounded[47:31]);
  assign clamped = above_range | below_range;

  assign result = above_range ? 32'h7FFF_FFFF : (below_range ? 32'h8000_0000 : rounded[31:0]);

endmodule
