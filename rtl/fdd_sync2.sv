// Two-stage level synchronizer

module fdd_sync2 (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  // The stages carry no reset so that nothing but the first flop sees the
  // foreign signal. They settle two edges after the source is reset.
  logic meta;

  always_ff @(posedge clk) begin
    meta <= async_in;
    sync_out <= meta;
  end

endmodule
