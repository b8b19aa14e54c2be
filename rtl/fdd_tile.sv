// Link tile: operation register, register file, two MAC lanes and the spine
// output register. Every input lands in a register at the edge (operation,
// spine input and broadcast registers) and every output leaves from one. The
// register-file read runs from the operation register to the operand
// registers in one cycle, and write-back data is bypassed to it.

module fdd_tile #(
  parameter int ENTRIES = 24
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        op_a_en,
  input  logic        op_a_src,
  input  logic [4:0]  op_a_rd0,
  input  logic        op_a_one,
  input  logic [4:0]  op_a_rd1,
  input  logic        op_a_acc,
  input  logic        op_a_neg,
  input  logic        op_a_last,
  input  logic        op_a_wr,
  input  logic [4:0]  op_a_wr_addr,

  input  logic        op_b_en,
  input  logic        op_b_src,
  input  logic [4:0]  op_b_rd0,
  input  logic        op_b_one,
  input  logic [4:0]  op_b_rd1,
  input  logic        op_b_acc,
  input  logic        op_b_neg,
  input  logic        op_b_last,
  input  logic        op_b_wr,
  input  logic [4:0]  op_b_wr_addr,

  input  logic [1:0]  op_out_sel,
  input  logic [4:0]  op_out_addr,
  input  logic        op_in_wr,
  input  logic [4:0]  op_in_addr,
  input  logic        op_clear_status,

  input  logic        spine_in_valid,
  input  logic [31:0] spine_in_data,
  input  logic        broadcast_valid,
  input  logic [31:0] broadcast_data,

  output logic        spine_out_valid,
  output logic [31:0] spine_out_data,

  output logic [1:0]  status_sat,
  output logic        status_write_clash,

  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam logic [1:0] OUT_ENTRY = 2'd1;
  localparam logic [1:0] OUT_LANE_A = 2'd2;

  // Operation register
  logic        a_en_q;
  logic        a_src_q;
  logic [4:0]  a_rd0_q;
  logic        a_one_q;
  logic [4:0]  a_rd1_q;
  logic        a_acc_q;
  logic        a_neg_q;
  logic        a_last_q;
  logic        a_wr_q;
  logic [4:0]  a_wr_addr_q;
  logic        b_en_q;
  logic        b_src_q;
  logic [4:0]  b_rd0_q;
  logic        b_one_q;
  logic [4:0]  b_rd1_q;
  logic        b_acc_q;
  logic        b_neg_q;
  logic        b_last_q;
  logic        b_wr_q;
  logic [4:0]  b_wr_addr_q;
  logic [1:0]  out_sel_q;
  logic [4:0]  out_addr_q;
  logic        in_wr_q;
  logic [4:0]  in_addr_q;
  logic        clear_status_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      a_en_q <= 1'b0;
      b_en_q <= 1'b0;
      out_sel_q <= 2'd0;
      in_wr_q <= 1'b0;
      clear_status_q <= 1'b0;
    end else begin
      a_en_q <= op_a_en;
      b_en_q <= op_b_en;
      out_sel_q <= op_out_sel;
      in_wr_q <= op_in_wr;
      clear_status_q <= op_clear_status;
    end
  end

  always_ff @(posedge core_clk) begin
    a_src_q <= op_a_src;
    a_rd0_q <= op_a_rd0;
    a_one_q <= op_a_one;
    a_rd1_q <= op_a_rd1;
    a_acc_q <= op_a_acc;
    a_neg_q <= op_a_neg;
    a_last_q <= op_a_last;
    a_wr_q <= op_a_wr;
    a_wr_addr_q <= op_a_wr_addr;
    b_src_q <= op_b_src;
    b_rd0_q <= op_b_rd0;
    b_one_q <= op_b_one;
    b_rd1_q <= op_b_rd1;
    b_acc_q <= op_b_acc;
    b_neg_q <= op_b_neg;
    b_last_q <= op_b_last;
    b_wr_q <= op_b_wr;
    b_wr_addr_q <= op_b_wr_addr;
    out_addr_q <= op_out_addr;
    in_addr_q <= op_in_addr;
  end

  // Spine input and broadcast registers
  logic [31:0] spine_in_q;
  logic [31:0] broadcast_q;

  always_ff @(posedge core_clk) begin
    if (spine_in_valid) begin
      spine_in_q <= spine_in_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (broadcast_valid) begin
      broadcast_q <= broadcast_data;
    end
  end

  // Register file
  logic [4:0][4:0]  read_addr;
  logic [4:0][31:0] read_data;
  logic             write_clash;
  logic [31:0]      lane_a_result;
  logic             lane_a_result_write;
  logic [4:0]       lane_a_result_addr;
  logic [31:0]      lane_b_result;
  logic             lane_b_result_write;
  logic [4:0]       lane_b_result_addr;

  assign read_addr[0] = a_rd0_q;
  assign read_addr[1] = a_rd1_q;
  assign read_addr[2] = b_rd0_q;
  assign read_addr[3] = b_rd1_q;
  assign read_addr[4] = out_addr_q;

  fdd_tile_regfile #(
    .ENTRIES (ENTRIES)
  ) u_regfile (
    .clk               (core_clk),
    .spine_write       (in_wr_q),
    .spine_write_addr  (in_addr_q),
    .spine_write_data  (spine_in_q),
    .lane_a_write      (lane_a_result_write),
    .lane_a_write_addr (lane_a_result_addr),
    .lane_a_write_data (lane_a_result),
    .lane_b_write      (lane_b_result_write),
    .lane_b_write_addr (lane_b_result_addr),
    .lane_b_write_data (lane_b_result),
    .read_addr         (read_addr),
    .read_data         (read_data),
    .write_clash       (write_clash)
  );

  // MAC lanes
  logic lane_a_saturated;
  logic lane_b_saturated;

  fdd_mac_lane u_lane_a (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .issue          (a_en_q),
    .use_broadcast  (a_src_q),
    .use_one        (a_one_q),
    .accumulate     (a_acc_q),
    .negate         (a_neg_q),
    .last           (a_last_q),
    .write          (a_wr_q),
    .write_addr     (a_wr_addr_q),
    .read_data0     (read_data[0]),
    .read_data1     (read_data[1]),
    .broadcast_data (broadcast_q),
    .clear_status   (clear_status_q),
    .result         (lane_a_result),
    .result_write   (lane_a_result_write),
    .result_addr    (lane_a_result_addr),
    .saturated      (lane_a_saturated)
  );

  fdd_mac_lane u_lane_b (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .issue          (b_en_q),
    .use_broadcast  (b_src_q),
    .use_one        (b_one_q),
    .accumulate     (b_acc_q),
    .negate         (b_neg_q),
    .last           (b_last_q),
    .write          (b_wr_q),
    .write_addr     (b_wr_addr_q),
    .read_data0     (read_data[2]),
    .read_data1     (read_data[3]),
    .broadcast_data (broadcast_q),
    .clear_status   (clear_status_q),
    .result         (lane_b_result),
    .result_write   (lane_b_result_write),
    .result_addr    (lane_b_result_addr),
    .saturated      (lane_b_saturated)
  );

  // Output register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      spine_out_valid <= 1'b0;
    end else begin
      spine_out_valid <= out_sel_q != 2'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (out_sel_q == OUT_ENTRY) begin
      spine_out_data <= read_data[4];
    end else if (out_sel_q == OUT_LANE_A) begin
      spine_out_data <= lane_a_result;
    end else if (out_sel_q != 2'd0) begin
      spine_out_data <= lane_b_result;
    end
  end

  // Status flags
  // A clash in the cycle of a clear is kept rather than lost.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_write_clash <= 1'b0;
    end else begin
      status_write_clash <= write_clash | (status_write_clash & ~clear_status_q);
    end
  end

  assign status_sat = {lane_b_saturated, lane_a_saturated};

  // Tied low here because the scan chains are stitched after placement
  assign scan_out = 2'b00;

endmodule
