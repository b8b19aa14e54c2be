// fakeram_256x64 with its read-data register

module fdd_sram_256x64 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata,
  output logic         rvalid
);

  logic [63:0]  macro_rdata;
  logic         read_pending;

  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // Read tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      read_pending <= ce & ~we;
      rvalid <= read_pending;
    end
  end

  // Read-data register at the macro pins
  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule
