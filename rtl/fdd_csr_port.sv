// Register port, cfg_clk side. We take a host request into held registers,
// raise cross_req towards the core and wait for its acknowledge through a
// synchronizer. The read data is sampled from the core's holding register only
// after that acknowledge, when it has been stable for at least a cfg_clk cycle.

module fdd_csr_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_we,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,
  output logic        cross_req,
  output logic        cross_we,
  output logic [11:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata
);

  logic ack_sync;
  logic start;
  logic done;

  fdd_sync2 u_ack_sync (
    .clk      (cfg_clk),
    .async_in (cross_ack),
    .sync_out (ack_sync)
  );

  // Handshake
  // A new request waits until the core has dropped the previous acknowledge,
  // which matters after a cfg reset cut a transfer short.
  assign start = cfg_rst_n & csr_req & ~cross_req & ~csr_ack & ~ack_sync;
  assign done = cross_req & ack_sync;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cross_req <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      if (start) begin
        cross_req <= 1'b1;
      end else if (done) begin
        cross_req <= 1'b0;
      end
      if (done) begin
        csr_ack <= 1'b1;
      end else if (~csr_req) begin
        csr_ack <= 1'b0;
      end
    end
  end

  // Held request
  // These registers have no reset. A cfg reset can land while the core is
  // still sampling them behind its synchronizer, and they must not move then.
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      cross_we <= csr_we;
      cross_addr <= csr_addr;
      cross_wdata <= csr_wdata;
    end
  end

  // Read data
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      csr_rdata <= 32'd0;
    end else if (done & ~cross_we) begin
      csr_rdata <= cross_rdata;
    end
  end

endmodule
