// Result gather and solver output port. The spine writes a product row into
// one of two row slots, lane A's twelve words in one cycle and lane B's in the
// next, and we send each full slot as six beats in the order they were filled.
// A skid register behind the slots keeps solver_out_ready off the slot read
// logic, and row_free returns a slot to the sequencer's credit count as soon
// as its sixth beat has left it.

module fdd_stream_out (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         west_rst_n,
  input  logic         res_valid,
  input  logic         res_lane,
  input  logic [383:0] res_data,
  input  logic         res_last,
  output logic         row_free,
  output logic         knot_done,
  output logic         solver_out_valid,
  input  logic         solver_out_ready,
  output logic [127:0] solver_out_data,
  output logic         solver_out_last
);

  logic [383:0] slot_a [2];
  logic [383:0] slot_b [2];
  logic [1:0]   slot_full;
  logic [1:0]   slot_last;
  logic         write_slot;
  logic         read_slot;
  logic [2:0]   read_beat;

  logic [383:0] read_row;
  logic [1:0]   read_word_sel;
  logic [127:0] read_data;
  logic         read_valid;
  logic         read_last;
  logic         row_done;

  logic         take;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_last;
  logic         out_load;

  // Row slots
  always_ff @(posedge core_clk) begin
    if (res_valid & ~res_lane) begin
      slot_a[write_slot] <= res_data;
    end
    if (res_valid & res_lane) begin
      slot_b[write_slot] <= res_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_full <= 2'b00;
      slot_last <= 2'b00;
      write_slot <= 1'b0;
    end else begin
      if (res_valid & ~res_lane) begin
        slot_last[write_slot] <= res_last;
      end
      if (res_valid & res_lane) begin
        slot_last[write_slot] <= slot_last[write_slot] | res_last;
        slot_full[write_slot] <= 1'b1;
        write_slot <= ~write_slot;
      end
      if (row_done) begin
        slot_full[read_slot] <= 1'b0;
      end
    end
  end

  // Beat select
  assign read_row = (read_beat < 3'd3) ? slot_a[read_slot] : slot_b[read_slot];

  assign read_word_sel[0] = (read_beat == 3'd0) | (read_beat == 3'd3);
  assign read_word_sel[1] = (read_beat == 3'd1) | (read_beat == 3'd4);
  assign read_data = read_word_sel[0] ? read_row[127:0] : read_word_sel[1] ? read_row[255:128] : read_row[383:256];

  assign read_valid = slot_full[read_slot];
  assign read_last = slot_last[read_slot] & (read_beat == 3'd5);
  assign take = read_valid & ~skid_valid;
  assign row_done = take & (read_beat == 3'd5);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_slot <= 1'b0;
      read_beat <= 3'd0;
      row_free <= 1'b0;
    end else begin
      row_free <= row_done;
      if (row_done) begin
        read_slot <= ~read_slot;
        read_beat <= 3'd0;
      end else if (take) begin
        read_beat <= read_beat + 3'd1;
      end
    end
  end

  // Skid and output registers
  assign out_load = solver_out_ready | ~out_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      skid_valid <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      knot_done <= 1'b0;
    end else begin
      knot_done <= out_valid & solver_out_ready & out_last;
      if (out_load) begin
        out_valid <= skid_valid | take;
        out_last <= skid_valid ? skid_last : read_last;
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (out_load) begin
      out_data <= skid_valid ? skid_data : read_data;
    end
    if (~out_load & take) begin
      skid_data <= read_data;
      skid_last <= read_last;
    end
  end

  // Port side
  // The west-edge reset copy drops valid in the cycle core_rst_n falls.
  assign solver_out_valid = out_valid & west_rst_n;
  assign solver_out_data = out_data;
  assign solver_out_last = out_last;

endmodule
