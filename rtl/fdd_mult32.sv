// Exact signed 32 x 32 multiplier in two pipeline stages.
// The first stage recodes the multiplier into sixteen radix-4 Booth digits and
// reduces the rows with a carry-save tree to a sum and a carry vector, which
// are registered. The second stage adds the two vectors into the product
// register. Negation flips the sign of every Booth digit, so a negated product
// costs no extra adder.

module fdd_mult32 (
  input  logic        clk,
  input  logic        load_partial,
  input  logic [31:0] multiplicand,
  input  logic [31:0] multiplier,
  input  logic        negate,
  input  logic        load_product,
  output logic [63:0] product
);

  localparam int DIGITS = 16;
  localparam int ROWS = DIGITS + 1;

  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_depth();
    int level;
    level = 0;
    while (rows_after(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = tree_depth();

  logic [32:0]       multiplicand_single;
  logic [32:0]       multiplicand_double;
  logic [32:0]       multiplier_window;
  logic [DIGITS-1:0] digit_negative;
  logic [63:0]       booth_row [ROWS];

  logic [63:0]       partial_sum_q;
  logic [63:0]       partial_carry_q;

  assign multiplicand_single = {multiplicand[31], multiplicand};
  assign multiplicand_double = {multiplicand, 1'b0};
  assign multiplier_window = {multiplier, 1'b0};

  // Booth rows
  // Each row is stored with its sign bit inverted and a plus-one for negative
  // digits placed two bits below the next row. The constant row undoes the
  // inverted sign bits: it is -(2^32 + 2^34 + ... + 2^62) modulo 2^64.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_booth
    logic [2:0]  window;
    logic        select_single;
    logic        select_double;
    logic [32:0] magnitude;
    logic [32:0] signed_row;
    logic [63:0] shifted_row;

    assign window = multiplier_window[2*digit +: 3];
    assign select_single = window[1] ^ window[0];
    assign select_double = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    assign digit_negative[digit] = window[2] ^ negate;

    assign magnitude = select_single ? multiplicand_single : (select_double ? multiplicand_double : '0);
    assign signed_row = magnitude ^ {33{digit_negative[digit]}};
    assign shifted_row = {31'b0, ~signed_row[32], signed_row[31:0]} << (2 * digit);

    if (digit == 0) begin : g_first
      assign booth_row[digit] = shifted_row;
    end else begin : g_next
      assign booth_row[digit] = shifted_row | (64'(digit_negative[digit-1]) << (2 * digit - 2));
    end
  end

  assign booth_row[DIGITS] = 64'hAAAA_AAAB_0000_0000 | (64'(digit_negative[DIGITS-1]) << (2 * DIGITS - 2));

  // Carry-save reduction
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = rows_after(level);
    localparam int GROUPS = INPUTS / 3;

    logic [63:0] row_in [ROWS];
    logic [63:0] row_out [ROWS];

    if (level == 0) begin : g_from_booth
      assign row_in = booth_row;
    end else begin : g_from_level
      assign row_in = g_level[level-1].row_out;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [63:0] first;
      logic [63:0] second;
      logic [63:0] third;

      assign first = row_in[3*group];
      assign second = row_in[3*group+1];
      assign third = row_in[3*group+2];
      assign row_out[2*group] = first ^ second ^ third;
      assign row_out[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : g_pass
      assign row_out[row-GROUPS] = row_in[row];
    end

    for (genvar row = rows_after(level + 1); row < ROWS; row++) begin : g_empty
      assign row_out[row] = '0;
    end
  end

  // M1 register
  always_ff @(posedge clk) begin
    if (load_partial) begin
      partial_sum_q <= g_level[LEVELS-1].row_out[0];
      partial_carry_q <= g_level[LEVELS-1].row_out[1];
    end
  end

  // M2 register
  always_ff @(posedge clk) begin
    if (load_product) begin
      product <= partial_sum_q + partial_carry_q;
    end
  end

endmodule
