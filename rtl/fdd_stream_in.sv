// Solver input port and knot-record loader. Every accepted beat waits in the
// beat register and goes into the link-transform macro of the buffer being
// filled as two 64-bit rows in the next two cycles, so ready is low every
// other cycle. We count 6N beats a record, drop a short or long record with a
// record_error pulse, and hand a good record over by setting its buf_full flag
// once its last row has reached the macro.

module fdd_stream_in (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         west_rst_n,
  input  logic         cfg_enable,
  input  logic [3:0]   cfg_joints,
  input  logic         solver_in_valid,
  output logic         solver_in_ready,
  input  logic [127:0] solver_in_data,
  input  logic         solver_in_last,
  output logic         ld_we,
  output logic         ld_buf,
  output logic [7:0]   ld_addr,
  output logic [63:0]  ld_wdata,
  output logic [1:0]   buf_full,
  output logic [1:0][3:0] buf_joints,
  input  logic [1:0]   buf_release,
  output logic         record_taken,
  output logic         record_error
);

  logic         ready_q;
  logic         accept;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_first_row;
  logic         beat_second_row;
  logic         second_write;
  logic         second_end;
  logic         commit;

  logic         in_record;
  logic         discarding;
  logic         fill_buf;
  logic [3:0]   link_index;
  logic [2:0]   beat_index;
  logic [3:0]   last_link;
  logic         final_beat;

  logic         beat_write;
  logic         good_end;
  logic         in_record_next;
  logic         fill_buf_next;

  // Port side
  assign accept = solver_in_valid & ready_q;

  // The west-edge reset copy falls asynchronously with core_rst_n, so no beat
  // moves in the cycle the reset is asserted, before the synchronous reset acts.
  assign solver_in_ready = ready_q & west_rst_n;

  // The beat register loads whenever ready is high, taken or not, to keep
  // solver_in_valid off its enable. A beat is only used once beat_first_row is set.
  always_ff @(posedge core_clk) begin
    if (ready_q) begin
      beat_data <= solver_in_data;
      beat_last <= solver_in_last;
    end
  end

  // Beat classification
  assign beat_write = ~discarding & (beat_last == final_beat);
  assign good_end = ~discarding & beat_last & final_beat;
  assign in_record_next = beat_first_row ? ~beat_last : in_record;
  assign fill_buf_next = fill_buf ^ (beat_first_row & good_end);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready_q <= 1'b0;
      beat_first_row <= 1'b0;
      beat_second_row <= 1'b0;
    end else begin
      ready_q <= ~accept & (in_record_next | (cfg_enable & ~buf_full[fill_buf_next]));
      beat_first_row <= accept;
      beat_second_row <= beat_first_row;
    end
  end

  // Record framing
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_record <= 1'b0;
      discarding <= 1'b0;
      fill_buf <= 1'b0;
      link_index <= 4'd0;
      beat_index <= 3'd0;
      record_error <= 1'b0;
    end else begin
      in_record <= in_record_next;
      fill_buf <= fill_buf_next;
      record_error <= beat_first_row & ~discarding & (beat_last ^ final_beat);
      if (beat_first_row) begin
        discarding <= ~beat_last & (discarding | final_beat);
        if (beat_last) begin
          link_index <= 4'd0;
          beat_index <= 3'd0;
        end else if (beat_index == 3'd5) begin
          link_index <= link_index + 4'd1;
          beat_index <= 3'd0;
        end else begin
          beat_index <= beat_index + 3'd1;
        end
      end
    end
  end

  // Record length is taken from JOINTS when a record starts
  always_ff @(posedge core_clk) begin
    if (~in_record & ~beat_first_row) begin
      last_link <= cfg_joints - 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    final_beat <= (link_index == last_link) & (beat_index == 3'd5);
  end

  // Macro writes
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ld_we <= 1'b0;
      second_write <= 1'b0;
      second_end <= 1'b0;
      commit <= 1'b0;
    end else begin
      ld_we <= (beat_first_row & beat_write) | (beat_second_row & second_write);
      if (beat_first_row) begin
        second_write <= beat_write;
        second_end <= good_end;
      end
      commit <= beat_second_row & second_end;
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_first_row) begin
      ld_buf <= fill_buf;
      ld_addr <= {link_index, beat_index, 1'b0};
      ld_wdata <= beat_data[63:0];
    end else if (beat_second_row) begin
      ld_addr[0] <= 1'b1;
      ld_wdata <= beat_data[127:64];
    end
  end

  // Record length per buffer
  // Written as the last beat is classified, while last_link still holds this
  // record's length, because last_link may reload from JOINTS before commit.
  always_ff @(posedge core_clk) begin
    if (beat_first_row & good_end) begin
      buf_joints[fill_buf] <= last_link + 4'd1;
    end
  end

  // Buffer hand-over
  // The flag rises one edge after the last row is registered, when the macro
  // has taken it, because the flag also moves the macro port to the spine.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      buf_full <= 2'b00;
      record_taken <= 1'b0;
    end else begin
      record_taken <= commit;
      if (commit & ~ld_buf) begin
        buf_full[0] <= 1'b1;
      end else if (buf_release[0]) begin
        buf_full[0] <= 1'b0;
      end
      if (commit & ld_buf) begin
        buf_full[1] <= 1'b1;
      end else if (buf_release[1]) begin
        buf_full[1] <= 1'b0;
      end
    end
  end

endmodule
