// Four-state check of godwit_fdd: control outputs known after reset

`timescale 1ns/1ps

module godwit_fdd_xcheck_tb;

  localparam real CORE_PERIOD_NS = 0.888;
  localparam real CFG_PERIOD_NS = 5.0;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  CFG_RESET_CYCLES = 4;
  localparam int  CHECK_CYCLES = 400;
  localparam int  CSR_TIMEOUT = 64;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h002;
  localparam logic [11:0] BASE_ACCEL_X = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h47464401;

  // clocks
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // design, every input at a known level
  logic         core_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         solver_in_ready;
  logic         solver_out_valid;
  logic [127:0] solver_out_data;
  logic         solver_out_last;
  logic         csr_req = 1'b0;
  logic         csr_ack;
  logic         csr_we = 1'b0;
  logic [11:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic [31:0]  csr_rdata;
  logic [7:0]   scan_out;

  godwit_fdd dut (
    .core_clk         (core_clk),
    .cfg_clk          (cfg_clk),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .solver_in_valid  (1'b0),
    .solver_in_ready  (solver_in_ready),
    .solver_in_data   (128'd0),
    .solver_in_last   (1'b0),
    .solver_out_valid (solver_out_valid),
    .solver_out_ready (1'b1),
    .solver_out_data  (solver_out_data),
    .solver_out_last  (solver_out_last),
    .csr_req          (csr_req),
    .csr_ack          (csr_ack),
    .csr_we           (csr_we),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_rdata        (csr_rdata),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  int errors = 0;
  bit checking = 1'b0;
  int core_edges = 0;
  int cfg_edges = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // control outputs on every edge of both clocks
  // The reduction XOR is used because $isunknown of a concatenation reads
  // as unknown in Icarus 13 even when every bit is known.
  task automatic check_controls(input string clock);
    if ((^{solver_in_ready, solver_out_valid, solver_out_last, csr_ack, scan_out}) === 1'bx) begin
      fail($sformatf("%s edge: solver_in_ready %b solver_out_valid %b solver_out_last %b csr_ack %b scan_out %b",
                     clock, solver_in_ready, solver_out_valid, solver_out_last, csr_ack, scan_out));
    end
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      check_controls("core_clk");
      core_edges++;
    end
  end

  always @(posedge cfg_clk) begin
    if (checking) begin
      check_controls("cfg_clk");
      cfg_edges++;
    end
  end

  // register port host
  task automatic csr_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited = 0;
    @(posedge cfg_clk);
    csr_req <= 1'b1;
    csr_we <= write;
    csr_addr <= address;
    csr_wdata <= data;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (csr_ack !== 1'b1 && waited < CSR_TIMEOUT);
    read_data = csr_rdata;
    if (csr_ack !== 1'b1) begin
      fail($sformatf("no csr_ack for address %h", address));
    end
    csr_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (csr_ack !== 1'b0 && waited < CSR_TIMEOUT);
    if (csr_ack !== 1'b0) begin
      fail($sformatf("csr_ack stuck after address %h", address));
    end
  endtask

  task automatic csr_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    csr_access(1'b0, address, '0, data);
    if (data !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
    end
  endtask

  // Both resets start inactive, so that every flop is still unknown when
  // they are asserted, as at power-up.
  initial begin
    logic [31:0] unused;
    repeat (3) @(posedge cfg_clk);

    #0.3;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      #(CORE_PERIOD_NS * CORE_RESET_CYCLES) core_rst_n = 1'b1;
      #(CFG_PERIOD_NS * CFG_RESET_CYCLES) cfg_rst_n = 1'b1;
    join
    checking = 1'b1;

    repeat (20) @(posedge core_clk);
    csr_expect(ID, ID_VALUE);
    csr_expect(STATUS, 32'h0);
    csr_access(1'b1, BASE_ACCEL_X, 32'h00012345, unused);
    csr_expect(BASE_ACCEL_X, 32'h00012345);
    repeat (CHECK_CYCLES) @(posedge core_clk);

    $display("control outputs checked at %0d core_clk and %0d cfg_clk edges", core_edges, cfg_edges);
    if (errors == 0) begin
      $display("XCHECK PASS");
      $finish(0);
    end
    $display("XCHECK FAIL: %0d errors", errors);
    $fatal(1);
  end

  initial begin
    #20us;
    $display("XCHECK FAIL: watchdog");
    $fatal(1);
  end

endmodule
