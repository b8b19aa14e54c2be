// Reciprocal unit: R = 2^32 / D in Q16.16, rounded to nearest even.
// A restoring divider takes two quotient bits a cycle of floor(2^33 / D), and
// the extra low bit with the remainder gives the rounding. D of 2 or less
// returns 0x7FFFFFFF at once and raises range_error for one cycle.

module fdd_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] divisor,
  output logic [31:0] result,
  output logic        range_error
);

  localparam int STEPS = 17;

  logic        busy;
  logic [4:0]  step;
  logic [31:0] divisor_q;
  logic [33:0] dividend;
  logic [32:0] quotient;
  logic [32:0] remainder;
  logic        finish;

  logic [33:0] trial_high;
  logic [32:0] remainder_mid;
  logic        bit_high;
  logic [33:0] trial_low;
  logic [32:0] remainder_next;
  logic        bit_low;

  // Two restoring steps a cycle
  always_comb begin
    trial_high = {remainder, dividend[33]};
    bit_high = trial_high >= {2'b00, divisor_q};
    remainder_mid = bit_high ? 33'(trial_high - {2'b00, divisor_q}) : trial_high[32:0];
    trial_low = {remainder_mid, dividend[32]};
    bit_low = trial_low >= {2'b00, divisor_q};
    remainder_next = bit_low ? 33'(trial_low - {2'b00, divisor_q}) : trial_low[32:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      finish <= 1'b0;
      range_error <= 1'b0;
    end else begin
      finish <= busy && step == 5'(STEPS - 1);
      range_error <= start && ($signed(divisor) <= 32'sh2);
      if (start) begin
        busy <= $signed(divisor) > 32'sh2;
      end else if (step == 5'(STEPS - 1)) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step <= 5'd0;
      divisor_q <= divisor;
      dividend <= {1'b1, 33'd0};
      quotient <= 33'd0;
      remainder <= 33'd0;
    end else if (busy) begin
      step <= step + 5'd1;
      dividend <= {dividend[31:0], 2'b00};
      quotient <= {quotient[30:0], bit_high, bit_low};
      remainder <= remainder_next;
    end
  end

  // Round to nearest even on the extra quotient bit and the remainder
  logic round_up;

  assign round_up = quotient[0] & (quotient[1] | (remainder != 33'd0));

  always_ff @(posedge clk) begin
    if (start && $signed(divisor) <= 32'sh2) begin
      result <= 32'h7FFF_FFFF;
    end else if (finish) begin
      result <= quotient[32:1] + {31'd0, round_up};
    end
  end

endmodule
