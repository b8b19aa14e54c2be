// Godwit-FDD top: twelve link tiles around the sequencer and spine

module godwit_fdd (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic         solver_in_valid,
  output logic         solver_in_ready,
  input  logic [127:0] solver_in_data,
  input  logic         solver_in_last,

  output logic         solver_out_valid,
  input  logic         solver_out_ready,
  output logic [127:0] solver_out_data,
  output logic         solver_out_last,

  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_we,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Resets
  logic core_rst_sync_n;
  logic west_rst_n;
  logic cfg_rst_sync_n;

  fdd_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  fdd_reset_sync u_west_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (west_rst_n)
  );

  fdd_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (cfg_rst_sync_n)
  );

  // One register per tile, so the reset reaches each tile from nearby
  logic [11:0] tile_rst_n;

  always_ff @(posedge core_clk) begin
    tile_rst_n <= {12{core_rst_sync_n}};
  end

  // Register port
  logic        cross_req;
  logic        cross_we;
  logic [11:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;

  fdd_csr_port u_csr_port (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_sync_n),
    .csr_req     (csr_req),
    .csr_ack     (csr_ack),
    .csr_we      (csr_we),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_rdata   (csr_rdata),
    .cross_req   (cross_req),
    .cross_we    (cross_we),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata)
  );

  logic        running;
  logic        record_error;
  logic        record_drop;
  logic        record_taken;
  logic        knot_done;
  logic        saturated;
  logic        write_clash;
  logic        recip_range;
  logic        cfg_enable;
  logic        cfg_clear;
  logic [3:0]  cfg_joints;
  logic [47:0] cfg_parent;
  logic [31:0] cfg_base_accel_x;
  logic [31:0] cfg_base_accel_y;
  logic [31:0] cfg_base_accel_z;

  fdd_csr_block u_csr_block (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .cross_req        (cross_req),
    .cross_we         (cross_we),
    .cross_addr       (cross_addr),
    .cross_wdata      (cross_wdata),
    .cross_ack        (cross_ack),
    .cross_rdata      (cross_rdata),
    .running          (running),
    .record_error     (record_error | record_drop),
    .saturated        (saturated),
    .write_clash      (write_clash),
    .recip_range      (recip_range),
    .record_taken     (record_taken),
    .knot_done        (knot_done),
    .cfg_enable       (cfg_enable),
    .cfg_clear        (cfg_clear),
    .cfg_joints       (cfg_joints),
    .cfg_parent       (cfg_parent),
    .cfg_base_accel_x (cfg_base_accel_x),
    .cfg_base_accel_y (cfg_base_accel_y),
    .cfg_base_accel_z (cfg_base_accel_z)
  );

  // Solver streams
  logic        ld_we;
  logic        ld_buf;
  logic [7:0]  ld_addr;
  logic [63:0] ld_wdata;
  logic [1:0]  buf_full;
  logic [1:0][3:0] buf_joints;
  logic [1:0]  buf_release;

  fdd_stream_in u_stream_in (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .west_rst_n      (west_rst_n),
    .cfg_enable      (cfg_enable),
    .cfg_joints      (cfg_joints),
    .solver_in_valid (solver_in_valid),
    .solver_in_ready (solver_in_ready),
    .solver_in_data  (solver_in_data),
    .solver_in_last  (solver_in_last),
    .ld_we           (ld_we),
    .ld_buf          (ld_buf),
    .ld_addr         (ld_addr),
    .ld_wdata        (ld_wdata),
    .buf_full        (buf_full),
    .buf_joints      (buf_joints),
    .buf_release     (buf_release),
    .record_taken    (record_taken),
    .record_error    (record_error)
  );

  logic         res_valid;
  logic         res_lane;
  logic [383:0] res_data;
  logic         res_last;
  logic         row_free;

  fdd_stream_out u_stream_out (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .west_rst_n       (west_rst_n),
    .res_valid        (res_valid),
    .res_lane         (res_lane),
    .res_data         (res_data),
    .res_last         (res_last),
    .row_free         (row_free),
    .knot_done        (knot_done),
    .solver_out_valid (solver_out_valid),
    .solver_out_ready (solver_out_ready),
    .solver_out_data  (solver_out_data),
    .solver_out_last  (solver_out_last)
  );

  // Sequencer
  logic [11:0][57:0] tile_op;
  logic [3:0]        knot_joints;
  logic [31:0]       knot_base_accel_x;
  logic [31:0]       knot_base_accel_y;
  logic [31:0]       knot_base_accel_z;
  logic              knot_buf;
  logic [2:0]        mv_src;
  logic [2:0]        mv_word;
  logic [3:0]        mv_tile;
  logic [2:0]        mv_dst;
  logic [11:0]       mv_dst_tiles;
  logic [1:0]        mv_stage_word;
  logic              mv_gather;
  logic              mv_zero;
  logic              mv_result;
  logic              mv_res_lane;
  logic              mv_res_last;
  logic              sram_ce;
  logic              sram_we;
  logic [1:0]        sram_macro;
  logic [7:0]        sram_addr;
  logic [2:0]        sram_wsel;

  fdd_sequencer u_sequencer (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .cfg_enable        (cfg_enable),
    .cfg_joints        (cfg_joints),
    .cfg_parent        (cfg_parent),
    .cfg_base_accel_x  (cfg_base_accel_x),
    .cfg_base_accel_y  (cfg_base_accel_y),
    .cfg_base_accel_z  (cfg_base_accel_z),
    .cfg_clear         (cfg_clear),
    .knot_joints       (knot_joints),
    .knot_base_accel_x (knot_base_accel_x),
    .knot_base_accel_y (knot_base_accel_y),
    .knot_base_accel_z (knot_base_accel_z),
    .buf_full          (buf_full),
    .buf_joints        (buf_joints),
    .buf_release       (buf_release),
    .record_drop       (record_drop),
    .knot_buf          (knot_buf),
    .running           (running),
    .row_free          (row_free),
    .tile_op           (tile_op),
    .mv_src            (mv_src),
    .mv_word           (mv_word),
    .mv_tile           (mv_tile),
    .mv_dst            (mv_dst),
    .mv_dst_tiles      (mv_dst_tiles),
    .mv_stage_word     (mv_stage_word),
    .mv_gather         (mv_gather),
    .mv_zero           (mv_zero),
    .mv_result         (mv_result),
    .mv_res_lane       (mv_res_lane),
    .mv_res_last       (mv_res_last),
    .sram_ce           (sram_ce),
    .sram_we           (sram_we),
    .sram_macro        (sram_macro),
    .sram_addr         (sram_addr),
    .sram_wsel         (sram_wsel)
  );

  // Spine and reciprocal unit
  logic [11:0][31:0] tile_out_data;
  logic [11:0]       tile_out_valid;
  logic [11:0]       tile_in_valid;
  logic [11:0][31:0] tile_in_data;
  logic              broadcast_valid;
  logic [31:0]       broadcast_data;
  logic              recip_start;
  logic [31:0]       recip_divisor;
  logic [31:0]       recip_result;

  logic [1:0]        lt_ce;
  logic [1:0]        lt_we;
  logic [1:0][7:0]   lt_addr;
  logic [1:0][63:0]  lt_wdata;
  logic [1:0][63:0]  lt_rdata;
  logic [1:0]        ii_ce;
  logic [1:0]        ii_we;
  logic [7:0]        ii_addr;
  logic [63:0]       ii_wdata;
  logic [1:0][63:0]  ii_rdata;
  logic [3:0]        fp_ce;
  logic [3:0]        fp_we;
  logic [7:0]        fp_addr;
  logic [127:0]      fp_wdata;
  logic [3:0][127:0] fp_rdata;

  fdd_spine u_spine (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .knot_joints       (knot_joints),
    .knot_base_accel_x (knot_base_accel_x),
    .knot_base_accel_y (knot_base_accel_y),
    .knot_base_accel_z (knot_base_accel_z),
    .knot_buf          (knot_buf),
    .buf_full          (buf_full),
    .mv_src            (mv_src),
    .mv_word           (mv_word),
    .mv_tile           (mv_tile),
    .mv_dst            (mv_dst),
    .mv_dst_tiles      (mv_dst_tiles),
    .mv_stage_word     (mv_stage_word),
    .mv_gather         (mv_gather),
    .mv_zero           (mv_zero),
    .mv_result         (mv_result),
    .mv_res_lane       (mv_res_lane),
    .mv_res_last       (mv_res_last),
    .sram_ce           (sram_ce),
    .sram_we           (sram_we),
    .sram_macro        (sram_macro),
    .sram_addr         (sram_addr),
    .sram_wsel         (sram_wsel),
    .tile_out_data     (tile_out_data),
    .tile_in_valid     (tile_in_valid),
    .tile_in_data      (tile_in_data),
    .broadcast_valid   (broadcast_valid),
    .broadcast_data    (broadcast_data),
    .recip_start       (recip_start),
    .recip_divisor     (recip_divisor),
    .recip_result      (recip_result),
    .ld_we             (ld_we),
    .ld_buf            (ld_buf),
    .ld_addr           (ld_addr),
    .ld_wdata          (ld_wdata),
    .lt_ce             (lt_ce),
    .lt_we             (lt_we),
    .lt_addr           (lt_addr),
    .lt_wdata          (lt_wdata),
    .lt_rdata          (lt_rdata),
    .ii_ce             (ii_ce),
    .ii_we             (ii_we),
    .ii_addr           (ii_addr),
    .ii_wdata          (ii_wdata),
    .ii_rdata          (ii_rdata),
    .fp_ce             (fp_ce),
    .fp_we             (fp_we),
    .fp_addr           (fp_addr),
    .fp_wdata          (fp_wdata),
    .fp_rdata          (fp_rdata),
    .res_valid         (res_valid),
    .res_lane          (res_lane),
    .res_data          (res_data),
    .res_last          (res_last)
  );

  fdd_recip u_recip (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .start       (recip_start),
    .divisor     (recip_divisor),
    .result      (recip_result),
    .range_error (recip_range)
  );

  // SRAM macros
  logic [1:0] lt_rvalid;
  logic [1:0] ii_rvalid;
  logic [3:0] fp_rvalid;

  fdd_sram_256x64 u_lt0 (
    .clk    (core_clk),
    .rst_n  (core_rst_sync_n),
    .ce     (lt_ce[0]),
    .we     (lt_we[0]),
    .addr   (lt_addr[0]),
    .wdata  (lt_wdata[0]),
    .rdata  (lt_rdata[0]),
    .rvalid (lt_rvalid[0])
  );

  fdd_sram_256x64 u_lt1 (
    .clk    (core_clk),
    .rst_n  (core_rst_sync_n),
    .ce     (lt_ce[1]),
    .we     (lt_we[1]),
    .addr   (lt_addr[1]),
    .wdata  (lt_wdata[1]),
    .rdata  (lt_rdata[1]),
    .rvalid (lt_rvalid[1])
  );

  fdd_sram_256x64 u_ii0 (
    .clk    (core_clk),
    .rst_n  (core_rst_sync_n),
    .ce     (ii_ce[0]),
    .we     (ii_we[0]),
    .addr   (ii_addr),
    .wdata  (ii_wdata),
    .rdata  (ii_rdata[0]),
    .rvalid (ii_rvalid[0])
  );

  fdd_sram_256x64 u_ii1 (
    .clk    (core_clk),
    .rst_n  (core_rst_sync_n),
    .ce     (ii_ce[1]),
    .we     (ii_we[1]),
    .addr   (ii_addr),
    .wdata  (ii_wdata),
    .rdata  (ii_rdata[1]),
    .rvalid (ii_rvalid[1])
  );

  fdd_sram_256x128 u_fp0 (
    .clk    (core_clk),
    .rst_n  (core_rst_sync_n),
    .ce     (fp_ce[0]),
    .we     (fp_we[0]),
    .addr   (fp_addr),
    .wdata  (fp_wdata),
    .rdata  (fp_rdata[0]),
    .rvalid (fp_rvalid[0])
  );

  fdd_sram_256x128 u_fp1 (
    .clk    (core_clk),
    .rst_n  (core_rst_sync_n),
    .ce     (fp_ce[1]),
    .we     (fp_we[1]),
    .addr   (fp_addr),
    .wdata  (fp_wdata),
    .rdata  (fp_rdata[1]),
    .rvalid (fp_rvalid[1])
  );

  fdd_sram_256x128 u_fp2 (
    .clk    (core_clk),
    .rst_n  (core_rst_sync_n),
    .ce     (fp_ce[2]),
    .we     (fp_we[2]),
    .addr   (fp_addr),
    .wdata  (fp_wdata),
    .rdata  (fp_rdata[2]),
    .rvalid (fp_rvalid[2])
  );

  fdd_sram_256x128 u_fp3 (
    .clk    (core_clk),
    .rst_n  (core_rst_sync_n),
    .ce     (fp_ce[3]),
    .we     (fp_we[3]),
    .addr   (fp_addr),
    .wdata  (fp_wdata),
    .rdata  (fp_rdata[3]),
    .rvalid (fp_rvalid[3])
  );

  // Tiles
  logic [11:0][1:0] tile_scan_in;
  logic [11:0][1:0] tile_scan_out;
  logic [11:0][1:0] tile_sat;
  logic [11:0]      tile_clash;

  fdd_tile tile_0 (
    .core_clk           (core_clk),
    .core_rst_n         (tile_rst_n[0]),
    .op_a_en            (tile_op[0][57]),
    .op_a_src           (tile_op[0][56]),
    .op_a_rd0           (tile_op[0][55:51]),
    .op_a_one           (tile_op[0][50]),
    .op_a_rd1           (tile_op[0][49:45]),
    .op_a_acc           (tile_op[0][44]),
    .op_a_neg           (tile_op[0][43]),
    .op_a_last          (tile_op[0][42]),
    .op_a_wr            (tile_op[0][41]),
    .op_a_wr_addr       (tile_op[0][40:36]),
    .op_b_en            (tile_op[0][35]),
    .op_b_src           (tile_op[0][34]),
    .op_b_rd0           (tile_op[0][33:29]),
    .op_b_one           (tile_op[0][28]),
    .op_b_rd1           (tile_op[0][27:23]),
    .op_b_acc           (tile_op[0][22]),
    .op_b_neg           (tile_op[0][21]),
    .op_b_last          (tile_op[0][20]),
    .op_b_wr            (tile_op[0][19]),
    .op_b_wr_addr       (tile_op[0][18:14]),
    .op_out_sel         (tile_op[0][13:12]),
    .op_out_addr        (tile_op[0][11:7]),
    .op_in_wr           (tile_op[0][6]),
    .op_in_addr         (tile_op[0][5:1]),
    .op_clear_status    (tile_op[0][0]),
    .spine_in_valid     (tile_in_valid[0]),
    .spine_in_data      (tile_in_data[0]),
    .broadcast_valid    (broadcast_valid),
    .broadcast_data     (broadcast_data),
    .spine_out_valid    (tile_out_valid[0]),
    .spine_out_data     (tile_out_data[0]),
    .status_sat         (tile_sat[0]),
    .status_write_clash (tile_clash[0]),
    .scan_en            (scan_en),
    .scan_in            (tile_scan_in[0]),
    .scan_out           (tile_scan_out[0])
  );

  fdd_tile tile_1 (
    .core_clk           (core_clk),
    .core_rst_n         (tile_rst_n[1]),
    .op_a_en            (tile_op[1][57]),
    .op_a_src           (tile_op[1][56]),
    .op_a_rd0           (tile_op[1][55:51]),
    .op_a_one           (tile_op[1][50]),
    .op_a_rd1           (tile_op[1][49:45]),
    .op_a_acc           (tile_op[1][44]),
    .op_a_neg           (tile_op[1][43]),
    .op_a_last          (tile_op[1][42]),
    .op_a_wr            (tile_op[1][41]),
    .op_a_wr_addr       (tile_op[1][40:36]),
    .op_b_en            (tile_op[1][35]),
    .op_b_src           (tile_op[1][34]),
    .op_b_rd0           (tile_op[1][33:29]),
    .op_b_one           (tile_op[1][28]),
    .op_b_rd1           (tile_op[1][27:23]),
    .op_b_acc           (tile_op[1][22]),
    .op_b_neg           (tile_op[1][21]),
    .op_b_last          (tile_op[1][20]),
    .op_b_wr            (tile_op[1][19]),
    .op_b_wr_addr       (tile_op[1][18:14]),
    .op_out_sel         (tile_op[1][13:12]),
    .op_out_addr        (tile_op[1][11:7]),
    .op_in_wr           (tile_op[1][6]),
    .op_in_addr         (tile_op[1][5:1]),
    .op_clear_status    (tile_op[1][0]),
    .spine_in_valid     (tile_in_valid[1]),
    .spine_in_data      (tile_in_data[1]),
    .broadcast_valid    (broadcast_valid),
    .broadcast_data     (broadcast_data),
    .spine_out_valid    (tile_out_valid[1]),
    .spine_out_data     (tile_out_data[1]),
    .status_sat         (tile_sat[1]),
    .status_write_clash (tile_clash[1]),
    .scan_en            (scan_en),
    .scan_in            (tile_scan_in[1]),
    .scan_out           (tile_scan_out[1])
  );

  fdd_tile tile_2 (
    .core_clk           (core_clk),
    .core_rst_n         (tile_rst_n[2]),
    .op_a_en            (tile_op[2][57]),
    .op_a_src           (tile_op[2][56]),
    .op_a_rd0           (tile_op[2][55:51]),
    .op_a_one           (tile_op[2][50]),
    .op_a_rd1           (tile_op[2][49:45]),
    .op_a_acc           (tile_op[2][44]),
    .op_a_neg           (tile_op[2][43]),
    .op_a_last          (tile_op[2][42]),
    .op_a_wr            (tile_op[2][41]),
    .op_a_wr_addr       (tile_op[2][40:36]),
    .op_b_en            (tile_op[2][35]),
    .op_b_src           (tile_op[2][34]),
    .op_b_rd0           (tile_op[2][33:29]),
    .op_b_one           (tile_op[2][28]),
    .op_b_rd1           (tile_op[2][27:23]),
    .op_b_acc           (tile_op[2][22]),
    .op_b_neg           (tile_op[2][21]),
    .op_b_last          (tile_op[2][20]),
    .op_b_wr            (tile_op[2][19]),
    .op_b_wr_addr       (tile_op[2][18:14]),
    .op_out_sel         (tile_op[2][13:12]),
    .op_out_addr        (tile_op[2][11:7]),
    .op_in_wr           (tile_op[2][6]),
    .op_in_addr         (tile_op[2][5:1]),
    .op_clear_status    (tile_op[2][0]),
    .spine_in_valid     (tile_in_valid[2]),
    .spine_in_data      (tile_in_data[2]),
    .broadcast_valid    (broadcast_valid),
    .broadcast_data     (broadcast_data),
    .spine_out_valid    (tile_out_valid[2]),
    .spine_out_data     (tile_out_data[2]),
    .status_sat         (tile_sat[2]),
    .status_write_clash (tile_clash[2]),
    .scan_en            (scan_en),
    .scan_in            (tile_scan_in[2]),
    .scan_out           (tile_scan_out[2])
  );

  fdd_tile tile_3 (
    .core_clk           (core_clk),
    .core_rst_n         (tile_rst_n[3]),
    .op_a_en            (tile_op[3][57]),
    .op_a_src           (tile_op[3][56]),
    .op_a_rd0           (tile_op[3][55:51]),
    .op_a_one           (tile_op[3][50]),
    .op_a_rd1           (tile_op[3][49:45]),
    .op_a_acc           (tile_op[3][44]),
    .op_a_neg           (tile_op[3][43]),
    .op_a_last          (tile_op[3][42]),
    .op_a_wr            (tile_op[3][41]),
    .op_a_wr_addr       (tile_op[3][40:36]),
    .op_b_en            (tile_op[3][35]),
    .op_b_src           (tile_op[3][34]),
    .op_b_rd0           (tile_op[3][33:29]),
    .op_b_one           (tile_op[3][28]),
    .op_b_rd1           (tile_op[3][27:23]),
    .op_b_acc           (tile_op[3][22]),
    .op_b_neg           (tile_op[3][21]),
    .op_b_last          (tile_op[3][20]),
    .op_b_wr            (tile_op[3][19]),
    .op_b_wr_addr       (tile_op[3][18:14]),
    .op_out_sel         (tile_op[3][13:12]),
    .op_out_addr        (tile_op[3][11:7]),
    .op_in_wr           (tile_op[3][6]),
    .op_in_addr         (tile_op[3][5:1]),
    .op_clear_status    (tile_op[3][0]),
    .spine_in_valid     (tile_in_valid[3]),
    .spine_in_data      (tile_in_data[3]),
    .broadcast_valid    (broadcast_valid),
    .broadcast_data     (broadcast_data),
    .spine_out_valid    (tile_out_valid[3]),
    .spine_out_data     (tile_out_data[3]),
    .status_sat         (tile_sat[3]),
    .status_write_clash (tile_clash[3]),
    .scan_en            (scan_en),
    .scan_in            (tile_scan_in[3]),
    .scan_out           (tile_scan_out[3])
  );

  fdd_tile tile_4 (
    .core_clk           (core_clk),
    .core_rst_n         (tile_rst_n[4]),
    .op_a_en            (tile_op[4][57]),
    .op_a_src           (tile_op[4][56]),
    .op_a_rd0           (tile_op[4][55:51]),
    .op_a_one           (tile_op[4][50]),
    .op_a_rd1           (tile_op[4][49:45]),
    .op_a_acc           (tile_op[4][44]),
    .op_a_neg           (tile_op[4][43]),
    .op_a_last          (tile_op[4][42]),
    .op_a_wr            (tile_op[4][41]),
    .op_a_wr_addr       (tile_op[4][40:36]),
    .op_b_en            (tile_op[4][35]),
    .op_b_src           (tile_op[4][34]),
    .op_b_rd0           (tile_op[4][33:29]),
    .op_b_one           (tile_op[4][28]),
    .op_b_rd1           (tile_op[4][27:23]),
    .op_b_acc           (tile_op[4][22]),
    .op_b_neg           (tile_op[4][21]),
    .op_b_last          (tile_op[4][20]),
    .op_b_wr            (tile_op[4][19]),
    .op_b_wr_addr       (tile_op[4][18:14]),
    .op_out_sel         (tile_op[4][13:12]),
    .op_out_addr        (tile_op[4][11:7]),
    .op_in_wr           (tile_op[4][6]),
    .op_in_addr         (tile_op[4][5:1]),
    .op_clear_status    (tile_op[4][0]),
    .spine_in_valid     (tile_in_valid[4]),
    .spine_in_data      (tile_in_data[4]),
    .broadcast_valid    (broadcast_valid),
    .broadcast_data     (broadcast_data),
    .spine_out_valid    (tile_out_valid[4]),
    .spine_out_data     (tile_out_data[4]),
    .status_sat         (tile_sat[4]),
    .status_write_clash (tile_clash[4]),
    .scan_en            (scan_en),
    .scan_in            (tile_scan_in[4]),
    .scan_out           (tile_scan_out[4])
  );

  fdd_tile tile_5 (
    .core_clk           (core_clk),
    .core_rst_n         (tile_rst_n[5]),
    .op_a_en            (tile_op[5][57]),
    .op_a_src           (tile_op[5][56]),
    .op_a_rd0           (tile_op[5][55:51]),
    .op_a_one           (tile_op[5][50]),
    .op_a_rd1           (tile_op[5][49:45]),
    .op_a_acc           (tile_op[5][44]),
    .op_a_neg           (tile_op[5][43]),
    .op_a_last          (tile_op[5][42]),
    .op_a_wr            (tile_op[5][41]),
    .op_a_wr_addr       (tile_op[5][40:36]),
    .op_b_en            (tile_op[5][35]),
    .op_b_src           (tile_op[5][34]),
    .op_b_rd0           (tile_op[5][33:29]),
    .op_b_one           (tile_op[5][28]),
    .op_b_rd1           (tile_op[5][27:23]),
    .op_b_acc           (tile_op[5][22]),
    .op_b_neg           (tile_op[5][21]),
    .op_b_last          (tile_op[5][20]),
    .op_b_wr            (tile_op[5][19]),
    .op_b_wr_addr       (tile_op[5][18:14]),
    .op_out_sel         (tile_op[5][13:12]),
    .op_out_addr        (tile_op[5][11:7]),
    .op_in_wr           (tile_op[5][6]),
    .op_in_addr         (tile_op[5][5:1]),
    .op_clear_status    (tile_op[5][0]),
    .spine_in_valid     (tile_in_valid[5]),
    .spine_in_data      (tile_in_data[5]),
    .broadcast_valid    (broadcast_valid),
    .broadcast_data     (broadcast_data),
    .spine_out_valid    (tile_out_valid[5]),
    .spine_out_data     (tile_out_data[5]),
    .status_sat         (tile_sat[5]),
    .status_write_clash (tile_clash[5]),
    .scan_en            (scan_en),
    .scan_in            (tile_scan_in[5]),
    .scan_out           (tile_scan_out[5])
  );

  fdd_tile tile_6 (
    .core_clk           (core_clk),
    .core_rst_n         (tile_rst_n[6]),
    .op_a_en            (tile_op[6][57]),
    .op_a_src           (tile_op[6][56]),
    .op_a_rd0           (tile_op[6][55:51]),
    .op_a_one           (tile_op[6][50]),
    .op_a_rd1           (tile_op[6][49:45]),
    .op_a_acc           (tile_op[6][44]),
    .op_a_neg           (tile_op[6][43]),
    .op_a_last          (tile_op[6][42]),
    .op_a_wr            (tile_op[6][41]),
    .op_a_wr_addr       (tile_op[6][40:36]),
    .op_b_en            (tile_op[6][35]),
    .op_b_src           (tile_op[6][34]),
    .op_b_rd0           (tile_op[6][33:29]),
    .op_b_one           (tile_op[6][28]),
    .op_b_rd1           (tile_op[6][27:23]),
    .op_b_acc           (tile_op[6][22]),
    .op_b_neg           (tile_op[6][21]),
    .op_b_last          (tile_op[6][20]),
    .op_b_wr            (tile_op[6][19]),
    .op_b_wr_addr       (tile_op[6][18:14]),
    .op_out_sel         (tile_op[6][13:12]),
    .op_out_addr        (tile_op[6][11:7]),
    .op_in_wr           (tile_op[6][6]),
    .op_in_addr         (tile_op[6][5:1]),
    .op_clear_status    (tile_op[6][0]),
    .spine_in_valid     (tile_in_valid[6]),
    .spine_in_data      (tile_in_data[6]),
    .broadcast_valid    (broadcast_valid),
    .broadcast_data     (broadcast_data),
    .spine_out_valid    (tile_out_valid[6]),
    .spine_out_data     (tile_out_data[6]),
    .status_sat         (tile_sat[6]),
    .status_write_clash (tile_clash[6]),
    .scan_en            (scan_en),
    .scan_in            (tile_scan_in[6]),
    .scan_out           (tile_scan_out[6])
  );

  fdd_tile tile_7 (
    .core_clk           (core_clk),
    .core_rst_n         (tile_rst_n[7]),
    .op_a_en            (tile_op[7][57]),
    .op_a_src           (tile_op[7][56]),
    .op_a_rd0           (tile_op[7][55:51]),
    .op_a_one           (tile_op[7][50]),
    .op_a_rd1           (tile_op[7][49:45]),
    .op_a_acc           (tile_op[7][44]),
    .op_a_neg           (tile_op[7][43]),
    .op_a_last          (tile_op[7][42]),
    .op_a_wr            (tile_op[7][41]),
    .op_a_wr_addr       (tile_op[7][40:36]),
    .op_b_en            (tile_op[7][35]),
    .op_b_src           (tile_op[7][34]),
    .op_b_rd0           (tile_op[7][33:29]),
    .op_b_one           (tile_op[7][28]),
    .op_b_rd1           (tile_op[7][27:23]),
    .op_b_acc           (tile_op[7][22]),
    .op_b_neg           (tile_op[7][21]),
    .op_b_last          (tile_op[7][20]),
    .op_b_wr            (tile_op[7][19]),
    .op_b_wr_addr       (tile_op[7][18:14]),
    .op_out_sel         (tile_op[7][13:12]),
    .op_out_addr        (tile_op[7][11:7]),
    .op_in_wr           (tile_op[7][6]),
    .op_in_addr         (tile_op[7][5:1]),
    .op_clear_status    (tile_op[7][0]),
    .spine_in_valid     (tile_in_valid[7]),
    .spine_in_data      (tile_in_data[7]),
    .broadcast_valid    (broadcast_valid),
    .broadcast_data     (broadcast_data),
    .spine_out_valid    (tile_out_valid[7]),
    .spine_out_data     (tile_out_data[7]),
    .status_sat         (tile_sat[7]),
    .status_write_clash (tile_clash[7]),
    .scan_en            (scan_en),
    .scan_in            (tile_scan_in[7]),
    .scan_out           (tile_scan_out[7])
  );

  fdd_tile tile_8 (
    .core_clk           (core_clk),
    .core_rst_n         (tile_rst_n[8]),
    .op_a_en            (tile_op[8][57]),
    .op_a_src           (tile_op[8][56]),
    .op_a_rd0           (tile_op[8][55:51]),
    .op_a_one           (tile_op[8][50]),
    .op_a_rd1           (tile_op[8][49:45]),
    .op_a_acc           (tile_op[8][44]),
    .op_a_neg           (tile_op[8][43]),
    .op_a_last          (tile_op[8][42]),
    .op_a_wr            (tile_op[8][41]),
    .op_a_wr_addr       (tile_op[8][40:36]),
    .op_b_en            (tile_op[8][35]),
    .op_b_src           (tile_op[8][34]),
    .op_b_rd0           (tile_op[8][33:29]),
    .op_b_one           (tile_op[8][28]),
    .op_b_rd1           (tile_op[8][27:23]),
    .op_b_acc           (tile_op[8][22]),
    .op_b_neg           (tile_op[8][21]),
    .op_b_last          (tile_op[8][20]),
    .op_b_wr            (tile_op[8][19]),
    .op_b_wr_addr       (tile_op[8][18:14]),
    .op_out_sel         (tile_op[8][13:12]),
    .op_out_addr        (tile_op[8][11:7]),
    .op_in_wr           (tile_op[8][6]),
    .op_in_addr         (tile_op[8][5:1]),
    .op_clear_status    (tile_op[8][0]),
    .spine_in_valid     (tile_in_valid[8]),
    .spine_in_data      (tile_in_data[8]),
    .broadcast_valid    (broadcast_valid),
    .broadcast_data     (broadcast_data),
    .spine_out_valid    (tile_out_valid[8]),
    .spine_out_data     (tile_out_data[8]),
    .status_sat         (tile_sat[8]),
    .status_write_clash (tile_clash[8]),
    .scan_en            (scan_en),
    .scan_in            (tile_scan_in[8]),
    .scan_out           (tile_scan_out[8])
  );

  fdd_tile tile_9 (
    .core_clk           (core_clk),
    .core_rst_n         (tile_rst_n[9]),
    .op_a_en            (tile_op[9][57]),
    .op_a_src           (tile_op[9][56]),
    .op_a_rd0           (tile_op[9][55:51]),
    .op_a_one           (tile_op[9][50]),
    .op_a_rd1           (tile_op[9][49:45]),
    .op_a_acc           (tile_op[9][44]),
    .op_a_neg           (tile_op[9][43]),
    .op_a_last          (tile_op[9][42]),
    .op_a_wr            (tile_op[9][41]),
    .op_a_wr_addr       (tile_op[9][40:36]),
    .op_b_en            (tile_op[9][35]),
    .op_b_src           (tile_op[9][34]),
    .op_b_rd0           (tile_op[9][33:29]),
    .op_b_one           (tile_op[9][28]),
    .op_b_rd1           (tile_op[9][27:23]),
    .op_b_acc           (tile_op[9][22]),
    .op_b_neg           (tile_op[9][21]),
    .op_b_last          (tile_op[9][20]),
    .op_b_wr            (tile_op[9][19]),
    .op_b_wr_addr       (tile_op[9][18:14]),
    .op_out_sel         (tile_op[9][13:12]),
    .op_out_addr        (tile_op[9][11:7]),
    .op_in_wr           (tile_op[9][6]),
    .op_in_addr         (tile_op[9][5:1]),
    .op_clear_status    (tile_op[9][0]),
    .spine_in_valid     (tile_in_valid[9]),
    .spine_in_data      (tile_in_data[9]),
    .broadcast_valid    (broadcast_valid),
    .broadcast_data     (broadcast_data),
    .spine_out_valid    (tile_out_valid[9]),
    .spine_out_data     (tile_out_data[9]),
    .status_sat         (tile_sat[9]),
    .status_write_clash (tile_clash[9]),
    .scan_en            (scan_en),
    .scan_in            (tile_scan_in[9]),
    .scan_out           (tile_scan_out[9])
  );

  fdd_tile tile_10 (
    .core_clk           (core_clk),
    .core_rst_n         (tile_rst_n[10]),
    .op_a_en            (tile_op[10][57]),
    .op_a_src           (tile_op[10][56]),
    .op_a_rd0           (tile_op[10][55:51]),
    .op_a_one           (tile_op[10][50]),
    .op_a_rd1           (tile_op[10][49:45]),
    .op_a_acc           (tile_op[10][44]),
    .op_a_neg           (tile_op[10][43]),
    .op_a_last          (tile_op[10][42]),
    .op_a_wr            (tile_op[10][41]),
    .op_a_wr_addr       (tile_op[10][40:36]),
    .op_b_en            (tile_op[10][35]),
    .op_b_src           (tile_op[10][34]),
    .op_b_rd0           (tile_op[10][33:29]),
    .op_b_one           (tile_op[10][28]),
    .op_b_rd1           (tile_op[10][27:23]),
    .op_b_acc           (tile_op[10][22]),
    .op_b_neg           (tile_op[10][21]),
    .op_b_last          (tile_op[10][20]),
    .op_b_wr            (tile_op[10][19]),
    .op_b_wr_addr       (tile_op[10][18:14]),
    .op_out_sel         (tile_op[10][13:12]),
    .op_out_addr        (tile_op[10][11:7]),
    .op_in_wr           (tile_op[10][6]),
    .op_in_addr         (tile_op[10][5:1]),
    .op_clear_status    (tile_op[10][0]),
    .spine_in_valid     (tile_in_valid[10]),
    .spine_in_data      (tile_in_data[10]),
    .broadcast_valid    (broadcast_valid),
    .broadcast_data     (broadcast_data),
    .spine_out_valid    (tile_out_valid[10]),
    .spine_out_data     (tile_out_data[10]),
    .status_sat         (tile_sat[10]),
    .status_write_clash (tile_clash[10]),
    .scan_en            (scan_en),
    .scan_in            (tile_scan_in[10]),
    .scan_out           (tile_scan_out[10])
  );

  fdd_tile tile_11 (
    .core_clk           (core_clk),
    .core_rst_n         (tile_rst_n[11]),
    .op_a_en            (tile_op[11][57]),
    .op_a_src           (tile_op[11][56]),
    .op_a_rd0           (tile_op[11][55:51]),
    .op_a_one           (tile_op[11][50]),
    .op_a_rd1           (tile_op[11][49:45]),
    .op_a_acc           (tile_op[11][44]),
    .op_a_neg           (tile_op[11][43]),
    .op_a_last          (tile_op[11][42]),
    .op_a_wr            (tile_op[11][41]),
    .op_a_wr_addr       (tile_op[11][40:36]),
    .op_b_en            (tile_op[11][35]),
    .op_b_src           (tile_op[11][34]),
    .op_b_rd0           (tile_op[11][33:29]),
    .op_b_one           (tile_op[11][28]),
    .op_b_rd1           (tile_op[11][27:23]),
    .op_b_acc           (tile_op[11][22]),
    .op_b_neg           (tile_op[11][21]),
    .op_b_last          (tile_op[11][20]),
    .op_b_wr            (tile_op[11][19]),
    .op_b_wr_addr       (tile_op[11][18:14]),
    .op_out_sel         (tile_op[11][13:12]),
    .op_out_addr        (tile_op[11][11:7]),
    .op_in_wr           (tile_op[11][6]),
    .op_in_addr         (tile_op[11][5:1]),
    .op_clear_status    (tile_op[11][0]),
    .spine_in_valid     (tile_in_valid[11]),
    .spine_in_data      (tile_in_data[11]),
    .broadcast_valid    (broadcast_valid),
    .broadcast_data     (broadcast_data),
    .spine_out_valid    (tile_out_valid[11]),
    .spine_out_data     (tile_out_data[11]),
    .status_sat         (tile_sat[11]),
    .status_write_clash (tile_clash[11]),
    .scan_en            (scan_en),
    .scan_in            (tile_scan_in[11]),
    .scan_out           (tile_scan_out[11])
  );

  // Scan: chain c runs through both chains of tile 2c, then of tile 2c+1
  for (genvar c = 0; c < 6; c++) begin : g_scan
    assign tile_scan_in[2 * c] = {tile_scan_out[2 * c][0], scan_in[c]};
    assign tile_scan_in[2 * c + 1] = {tile_scan_out[2 * c + 1][0], tile_scan_out[2 * c][1]};
    assign scan_out[c] = tile_scan_out[2 * c + 1][1];
  end

  // Chains 6 and 7 hold the top's own flops, stitched after placement
  assign scan_out[7:6] = 2'b00;

  // Tile status flags
  assign saturated = |tile_sat;
  assign write_clash = |tile_clash;

endmodule
