// Spine: one move a cycle between tiles, SRAMs, the reciprocal unit, the
// broadcast bus and the result path. The source is picked three edges after
// the sequencer registered the move, when tile output registers and SRAM
// read-data registers hold it, then goes through the spine register and a
// repeater per tile to the tile's spine input.

module fdd_spine (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        knot_joints,
  input  logic [31:0]       knot_base_accel_x,
  input  logic [31:0]       knot_base_accel_y,
  input  logic [31:0]       knot_base_accel_z,

  input  logic              knot_buf,
  input  logic [1:0]        buf_full,

  input  logic [2:0]        mv_src,
  input  logic [2:0]        mv_word,
  input  logic [3:0]        mv_tile,
  input  logic [2:0]        mv_dst,
  input  logic [11:0]       mv_dst_tiles,
  input  logic [1:0]        mv_stage_word,
  input  logic              mv_gather,
  input  logic              mv_zero,
  input  logic              mv_result,
  input  logic              mv_res_lane,
  input  logic              mv_res_last,

  input  logic              sram_ce,
  input  logic              sram_we,
  input  logic [1:0]        sram_macro,
  input  logic [7:0]        sram_addr,
  input  logic [2:0]        sram_wsel,

  input  logic [11:0][31:0] tile_out_data,
  output logic [11:0]       tile_in_valid,
  output logic [11:0][31:0] tile_in_data,
  output logic              broadcast_valid,
  output logic [31:0]       broadcast_data,

  output logic              recip_start,
  output logic [31:0]       recip_divisor,
  input  logic [31:0]       recip_result,

  input  logic              ld_we,
  input  logic              ld_buf,
  input  logic [7:0]        ld_addr,
  input  logic [63:0]       ld_wdata,

  output logic [1:0]        lt_ce,
  output logic [1:0]        lt_we,
  output logic [1:0][7:0]   lt_addr,
  output logic [1:0][63:0]  lt_wdata,
  input  logic [1:0][63:0]  lt_rdata,
  output logic [1:0]        ii_ce,
  output logic [1:0]        ii_we,
  output logic [7:0]        ii_addr,
  output logic [63:0]       ii_wdata,
  input  logic [1:0][63:0]  ii_rdata,
  output logic [3:0]        fp_ce,
  output logic [3:0]        fp_we,
  output logic [7:0]        fp_addr,
  output logic [127:0]      fp_wdata,
  input  logic [3:0][127:0] fp_rdata,

  output logic              res_valid,
  output logic              res_lane,
  output logic [383:0]      res_data,
  output logic              res_last
);

  localparam logic [2:0] SRC_TILE = 3'd1;
  localparam logic [2:0] SRC_SRAM = 3'd2;
  localparam logic [2:0] SRC_RECIP = 3'd3;
  localparam logic [2:0] SRC_CONST = 3'd4;

  localparam logic [2:0] DST_TILE_SELF = 3'd1;
  localparam logic [2:0] DST_TILE_PARENT = 3'd2;
  localparam logic [2:0] DST_BROADCAST = 3'd3;
  localparam logic [2:0] DST_RECIP = 3'd4;
  localparam logic [2:0] DST_STAGE = 3'd5;

  localparam logic [1:0] MACRO_LT = 2'd0;
  localparam logic [1:0] MACRO_II = 2'd1;
  localparam logic [1:0] MACRO_FP0 = 2'd2;
  localparam logic [1:0] MACRO_FP1 = 2'd3;

  // SRAM requests to the macros of the current knot buffer. Write data comes
  // from the stage register or from a third of the gathered row. With
  // sram_wsel[2] set, words 2 and 3 of that third move down to the low half,
  // where the 64-bit macros take them, and the high half is zero.
  logic [127:0] stage;
  logic [127:0] write_third;
  logic [127:0] write_row;
  logic [1:0]   buf_select;

  assign buf_select = knot_buf ? 2'b10 : 2'b01;

  always_comb begin
    case (sram_wsel[1:0])
      2'd1:    write_third = res_data[127:0];
      2'd2:    write_third = res_data[255:128];
      2'd3:    write_third = res_data[383:256];
      default: write_third = stage;
    endcase
  end

  assign write_row = sram_wsel[2] ? {64'd0, write_third[127:64]} : write_third;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (buf_full[b]) begin
        lt_ce[b] = sram_ce && sram_macro == MACRO_LT && buf_select[b];
        lt_we[b] = sram_we;
        lt_addr[b] = sram_addr;
        lt_wdata[b] = write_row[63:0];
      end else begin
        lt_ce[b] = ld_we && ld_buf == 1'(b);
        lt_we[b] = 1'b1;
        lt_addr[b] = ld_addr;
        lt_wdata[b] = ld_wdata;
      end
    end
    ii_ce = (sram_ce && sram_macro == MACRO_II) ? buf_select : 2'b00;
    ii_we = {sram_we, sram_we};
    ii_addr = sram_addr;
    ii_wdata = write_row[63:0];
    fp_ce[0] = sram_ce && sram_macro == MACRO_FP0 && !knot_buf;
    fp_ce[1] = sram_ce && sram_macro == MACRO_FP1 && !knot_buf;
    fp_ce[2] = sram_ce && sram_macro == MACRO_FP0 && knot_buf;
    fp_ce[3] = sram_ce && sram_macro == MACRO_FP1 && knot_buf;
    fp_we = {4{sram_we}};
    fp_addr = sram_addr;
    fp_wdata = write_row;
  end

  // Move control follows the data through the macro read
  logic [1:0][2:0]  src_pipe;
  logic [1:0][2:0]  word_pipe;
  logic [1:0][3:0]  tile_pipe;
  logic [1:0][2:0]  dst_pipe;
  logic [1:0][11:0] dst_tiles_pipe;
  logic [1:0][1:0]  stage_word_pipe;
  logic [1:0][1:0]  macro_pipe;
  logic [1:0]       result_pipe;
  logic [1:0]       gather_pipe;
  logic [1:0]       zero_pipe;
  logic [1:0]       res_lane_pipe;
  logic [1:0]       res_last_pipe;
  logic [11:0]      repeat_tiles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dst_pipe <= '0;
      dst_tiles_pipe <= '0;
      result_pipe <= 2'b00;
      gather_pipe <= 2'b00;
    end else begin
      gather_pipe <= {gather_pipe[0], mv_gather};
      result_pipe <= {result_pipe[0], mv_result};
      dst_pipe <= {dst_pipe[0], mv_dst};
      dst_tiles_pipe <= {dst_tiles_pipe[0], mv_dst_tiles};
    end
  end

  always_ff @(posedge clk) begin
    src_pipe <= {src_pipe[0], mv_src};
    word_pipe <= {word_pipe[0], mv_word};
    tile_pipe <= {tile_pipe[0], mv_tile};
    stage_word_pipe <= {stage_word_pipe[0], mv_stage_word};
    macro_pipe <= {macro_pipe[0], sram_macro};
    res_lane_pipe <= {res_lane_pipe[0], mv_res_lane};
    res_last_pipe <= {res_last_pipe[0], mv_res_last};
    zero_pipe <= {zero_pipe[0], mv_zero};
  end

  // Source select
  logic [31:0]  constant_word;
  logic [127:0] sram_row;
  logic [31:0]  sram_word;
  logic [31:0]  source;

  always_comb begin
    case (word_pipe[1])
      3'd1:    constant_word = 32'h0001_0000;
      3'd2:    constant_word = knot_base_accel_x;
      3'd3:    constant_word = knot_base_accel_y;
      3'd4:    constant_word = knot_base_accel_z;
      default: constant_word = 32'd0;
    endcase
    case (macro_pipe[1])
      MACRO_LT:  sram_row = {64'd0, lt_rdata[knot_buf]};
      MACRO_II:  sram_row = {64'd0, ii_rdata[knot_buf]};
      MACRO_FP0: sram_row = fp_rdata[{knot_buf, 1'b0}];
      default:   sram_row = fp_rdata[{knot_buf, 1'b1}];
    endcase
    sram_word = sram_row[32 * word_pipe[1][1:0] +: 32];
    case (zero_pipe[1] ? 3'd0 : src_pipe[1])
      SRC_TILE:  source = (tile_pipe[1] < 4'd12) ? tile_out_data[tile_pipe[1]] : constant_word;
      SRC_SRAM:  source = sram_word;
      SRC_RECIP: source = recip_result;
      SRC_CONST: source = constant_word;
      default:   source = 32'd0;
    endcase
  end

  // Central registers
  logic [31:0] spine_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repeat_tiles <= 12'd0;
      broadcast_valid <= 1'b0;
      recip_start <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      repeat_tiles <= (dst_pipe[1] == DST_TILE_SELF || dst_pipe[1] == DST_TILE_PARENT)
                      ? dst_tiles_pipe[1] : 12'd0;
      broadcast_valid <= dst_pipe[1] == DST_BROADCAST;
      recip_start <= dst_pipe[1] == DST_RECIP;
      res_valid <= result_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    if (dst_pipe[1] == DST_TILE_SELF || dst_pipe[1] == DST_TILE_PARENT) begin
      spine_q <= source;
    end
    if (dst_pipe[1] == DST_BROADCAST) begin
      broadcast_data <= source;
    end
    if (dst_pipe[1] == DST_RECIP) begin
      recip_divisor <= source;
    end
    for (int word = 0; word < 4; word++) begin
      if (dst_pipe[1] == DST_STAGE && stage_word_pipe[1] == 2'(word)) begin
        stage[32 * word +: 32] <= source;
      end
    end
  end

  // Result row, which moves beside the other traffic: columns N and up read
  // as zero. A kernel gathers into the same register for an SRAM write.
  always_ff @(posedge clk) begin
    if (result_pipe[1] || gather_pipe[1]) begin
      for (int j = 0; j < 12; j++) begin
        res_data[32 * j +: 32] <= (4'(j) < knot_joints) ? tile_out_data[j] : 32'd0;
      end
    end
    if (result_pipe[1]) begin
      res_lane <= res_lane_pipe[1];
      res_last <= res_last_pipe[1];
    end
  end

  // Repeaters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_in_valid <= 12'd0;
    end else begin
      tile_in_valid <= repeat_tiles;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 12; t++) begin
      if (repeat_tiles[t]) begin
        tile_in_data[t] <= spine_q;
      end
    end
  end

endmodule
