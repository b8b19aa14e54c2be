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

  logic [33:0] divisor_triple_q;
  logic [34:0] trial;
  logic [35:0] less_one;
  logic [35:0] less_two;
  logic [35:0] less_three;
  logic [32:0] remainder_next;
  logic        bit_high;
  logic        bit_low;

  // Two quotient bits a cycle
  // The three trial subtractions run side by side, which gives the same bits
  // as two restoring steps in a row at about half the depth.
  always_comb begin
    trial = {remainder, dividend[33:32]};
    less_one = {1'b0, trial} - {4'b0000, divisor_q};
    less_two = {1'b0, trial} - {3'b000, divisor_q, 1'b0};
    less_three = {1'b0, trial} - {2'b00, divisor_triple_q};
    if (!less_three[35]) begin
      bit_high = 1'b1;
      bit_low = 1'b1;
      remainder_next = less_three[32:0];
    end else if (!less_two[35]) begin
      bit_high = 1'b1;
      bit_low = 1'b0;
      remainder_next = less_two[32:0];
    end else if (!less_one[35]) begin
      bit_high = 1'b0;
      bit_low = 1'b1;
      remainder_next = less_one[32:0];
    end else begin
      bit_high = 1'b0;
      bit_low = 1'b0;
      remainder_next = trial[32:0];
    end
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
      divisor_triple_q <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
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
