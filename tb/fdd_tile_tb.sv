// fdd_tile testbench, replaying model vectors from tests/cases

`timescale 1ns/1ps

module fdd_tile_tb;

`include "fdd_tile_replay.svh"

  fdd_tile dut (
    .core_clk           (core_clk),
    .core_rst_n         (stimulus.rst_n),
    .op_a_en            (stimulus.a_en),
    .op_a_src           (stimulus.a_src),
    .op_a_rd0           (stimulus.a_rd0),
    .op_a_one           (stimulus.a_one),
    .op_a_rd1           (stimulus.a_rd1),
    .op_a_acc           (stimulus.a_acc),
    .op_a_neg           (stimulus.a_neg),
    .op_a_last          (stimulus.a_last),
    .op_a_wr            (stimulus.a_wr),
    .op_a_wr_addr       (stimulus.a_wr_addr),
    .op_b_en            (stimulus.b_en),
    .op_b_src           (stimulus.b_src),
    .op_b_rd0           (stimulus.b_rd0),
    .op_b_one           (stimulus.b_one),
    .op_b_rd1           (stimulus.b_rd1),
    .op_b_acc           (stimulus.b_acc),
    .op_b_neg           (stimulus.b_neg),
    .op_b_last          (stimulus.b_last),
    .op_b_wr            (stimulus.b_wr),
    .op_b_wr_addr       (stimulus.b_wr_addr),
    .op_out_sel         (stimulus.out_sel),
    .op_out_addr        (stimulus.out_addr),
    .op_in_wr           (stimulus.in_wr),
    .op_in_addr         (stimulus.in_addr),
    .op_clear_status    (stimulus.clear_status),
    .spine_in_valid     (stimulus.spine_in_valid),
    .spine_in_data      (stimulus.spine_in_data),
    .broadcast_valid    (stimulus.broadcast_valid),
    .broadcast_data     (stimulus.broadcast_data),
    .spine_out_valid    (spine_out_valid),
    .spine_out_data     (spine_out_data),
    .status_sat         (status_sat),
    .status_write_clash (status_write_clash),
    .scan_en            (1'b0),
    .scan_in            (2'b00),
    .scan_out           (scan_out)
  );

endmodule
