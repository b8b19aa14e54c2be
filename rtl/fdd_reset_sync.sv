// Reset synchronizer: asserted at once, released after two clock edges.
// In scan mode the reset port drives the output directly: the two stages
// use flops with an asynchronous clear, which have no scan twin and stay out
// of the chains, so without the bypass a tester could not set the reset.

module fdd_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage;
  logic sync_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      sync_n <= stage;
    end
  end

  assign rst_out_n = scan_mode ? rst_in_n : sync_n;

endmodule
