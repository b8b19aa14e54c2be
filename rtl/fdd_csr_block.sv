// Control, status and parent-table registers in the core_clk domain. A
// request from fdd_csr_port is seen through a synchronizer, its held address
// and data are copied into core registers, and the access is performed in the
// next cycle. The acknowledge and the read-data register have no reset, so an
// access that was performed before a core reset is neither lost nor repeated.

module fdd_csr_block (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cross_req,
  input  logic        cross_we,
  input  logic [11:0] cross_addr,
  input  logic [31:0] cross_wdata,
  output logic        cross_ack,
  output logic [31:0] cross_rdata,
  input  logic        running,
  input  logic        record_error,
  input  logic        saturated,
  input  logic        write_clash,
  input  logic        recip_range,
  input  logic        record_taken,
  input  logic        knot_done,
  output logic        cfg_enable,
  output logic        cfg_clear,
  output logic [3:0]  cfg_joints,
  output logic [47:0] cfg_parent,
  output logic [31:0] cfg_base_accel_x,
  output logic [31:0] cfg_base_accel_y,
  output logic [31:0] cfg_base_accel_z
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_JOINTS = 12'h003;
  localparam logic [11:0] ADDR_KNOT_COUNT = 12'h004;
  localparam logic [11:0] ADDR_RECORD_COUNT = 12'h005;
  localparam logic [11:0] ADDR_BASE_ACCEL_X = 12'h008;
  localparam logic [11:0] ADDR_BASE_ACCEL_Y = 12'h009;
  localparam logic [11:0] ADDR_BASE_ACCEL_Z = 12'h00A;
  localparam logic [7:0]  ADDR_PARENT_PAGE = 8'h01;

  localparam logic [31:0] ID_VALUE = 32'h47464401;
  localparam logic [31:0] GRAVITY = 32'h0009CF5C;

  logic        req_sync;
  logic        take;
  logic        taken;
  logic        perform;
  logic        access_we;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;

  logic        parent_hit;
  logic [3:0]  parent_index;
  logic        listed;
  logic        write_now;
  logic        config_write;
  logic        control_write;
  logic        clear_now;
  logic [31:0] read_value;

  logic [11:0] link_legal;
  logic        table_check;
  logic        table_legal;
  logic        running_q;
  logic [3:0]  event_now;
  logic [2:0]  clear_pipe;
  logic        tile_flags_stale;
  logic [31:0] knot_count;
  logic [31:0] record_count;

  logic        flag_record_error;
  logic        flag_saturated;
  logic        flag_write_clash;
  logic        flag_recip_range;
  logic        flag_tree_error;
  logic        flag_config_locked;
  logic        flag_address_error;

  // Request crossing
  fdd_sync2 u_req_sync (
    .clk      (core_clk),
    .async_in (cross_req),
    .sync_out (req_sync)
  );

  assign take = req_sync & ~cross_ack & ~taken;
  assign perform = taken & core_rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      taken <= 1'b0;
    end else if (take) begin
      taken <= 1'b1;
    end else if (perform) begin
      taken <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      access_we <= cross_we;
      access_addr <= cross_addr;
      access_wdata <= cross_wdata;
    end
  end

  // The acknowledge holds through a core reset until the request falls. A
  // reset acknowledge would let a request still held high be performed twice.
  always_ff @(posedge core_clk) begin
    cross_ack <= req_sync & (cross_ack | perform);
  end

  // Address decode
  assign parent_hit = (access_addr[11:4] == ADDR_PARENT_PAGE) & (access_addr[3:0] < 4'd12);
  assign parent_index = access_addr[3:0];

  always_comb begin
    case (access_addr)
      ADDR_ID,
      ADDR_CONTROL,
      ADDR_STATUS,
      ADDR_JOINTS,
      ADDR_KNOT_COUNT,
      ADDR_RECORD_COUNT,
      ADDR_BASE_ACCEL_X,
      ADDR_BASE_ACCEL_Y,
      ADDR_BASE_ACCEL_Z: listed = 1'b1;
      default:           listed = parent_hit;
    endcase
  end

  assign write_now = perform & access_we;
  assign control_write = write_now & (access_addr == ADDR_CONTROL);
  assign clear_now = control_write & access_wdata[1];
  assign config_write = write_now & (parent_hit
                                     | (access_addr == ADDR_JOINTS)
                                     | (access_addr == ADDR_BASE_ACCEL_X)
                                     | (access_addr == ADDR_BASE_ACCEL_Y)
                                     | (access_addr == ADDR_BASE_ACCEL_Z));

  // Control and configuration
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_enable <= 1'b0;
      cfg_clear <= 1'b0;
    end else begin
      cfg_clear <= clear_now;
      if (control_write) begin
        cfg_enable <= access_wdata[0] & table_legal;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_joints <= 4'd12;
      cfg_base_accel_x <= 32'd0;
      cfg_base_accel_y <= 32'd0;
      cfg_base_accel_z <= GRAVITY;
      cfg_parent[3:0] <= 4'd15;
      for (int k = 1; k < 12; k++) begin
        cfg_parent[4*k +: 4] <= 4'(k - 1);
      end
    end else if (config_write & ~cfg_enable) begin
      if (access_addr == ADDR_JOINTS) begin
        cfg_joints <= access_wdata[3:0];
      end
      if (access_addr == ADDR_BASE_ACCEL_X) begin
        cfg_base_accel_x <= access_wdata;
      end
      if (access_addr == ADDR_BASE_ACCEL_Y) begin
        cfg_base_accel_y <= access_wdata;
      end
      if (access_addr == ADDR_BASE_ACCEL_Z) begin
        cfg_base_accel_z <= access_wdata;
      end
      for (int k = 0; k < 12; k++) begin
        if (parent_hit & (parent_index == 4'(k))) begin
          cfg_parent[4*k +: 4] <= access_wdata[3:0];
        end
      end
    end
  end

  // Parent-table check
  // The table only changes through accesses several cycles apart, so a
  // registered verdict is always current when ENABLE is written.
  assign link_legal[0] = (cfg_parent[3:0] == 4'd15);

  for (genvar k = 1; k < 12; k++) begin : g_link_check
    assign link_legal[k] = (4'(k) >= cfg_joints) | (cfg_parent[4*k +: 4] == 4'd15) | (cfg_parent[4*k +: 4] < 4'(k));
  end

  assign table_check = (cfg_joints != 4'd0) & (cfg_joints <= 4'd12) & (&link_legal);

  always_ff @(posedge core_clk) begin
    table_legal <= table_check;
  end

  // Status events
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      running_q <= 1'b0;
      event_now <= 4'd0;
      clear_pipe <= 3'd0;
    end else begin
      running_q <= running;
      event_now <= {recip_range, write_clash, saturated, record_error};
      clear_pipe <= {clear_pipe[1:0], cfg_clear};
    end
  end

  // SATURATED and WRITE_CLASH take the tiles' sticky flags as levels. A
  // CLEAR acts in the tiles three cycles after clear_now, through cfg_clear
  // and the sequencer's and the tile's operation registers, and the flags'
  // fall shows in event_now two cycles later. We ignore the flags until
  // then, so an older event cannot undo the CLEAR.
  assign tile_flags_stale = clear_now | cfg_clear | (|clear_pipe);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flag_record_error <= 1'b0;
      flag_saturated <= 1'b0;
      flag_write_clash <= 1'b0;
      flag_recip_range <= 1'b0;
      flag_tree_error <= 1'b0;
      flag_config_locked <= 1'b0;
      flag_address_error <= 1'b0;
    end else begin
      flag_record_error <= (flag_record_error & ~clear_now) | event_now[0];
      flag_saturated <= (flag_saturated & ~clear_now) | (event_now[1] & ~tile_flags_stale);
      flag_write_clash <= (flag_write_clash & ~clear_now) | (event_now[2] & ~tile_flags_stale);
      flag_recip_range <= (flag_recip_range & ~clear_now) | event_now[3];
      flag_tree_error <= (flag_tree_error & ~clear_now) | (control_write & access_wdata[0] & ~table_legal);
      flag_config_locked <= (flag_config_locked & ~clear_now) | (config_write & cfg_enable);
      flag_address_error <= (flag_address_error & ~clear_now) | (perform & ~listed);
    end
  end

  // Counters
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      knot_count <= 32'd0;
      record_count <= 32'd0;
    end else begin
      if (knot_done) begin
        knot_count <= knot_count + 32'd1;
      end
      if (record_taken) begin
        record_count <= record_count + 32'd1;
      end
    end
  end

  // Read data
  always_comb begin
    read_value = 32'd0;
    case (access_addr)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CONTROL:      read_value = {31'd0, cfg_enable};
      ADDR_STATUS:       read_value = {24'd0,
                                       flag_address_error,
                                       flag_config_locked,
                                       flag_tree_error,
                                       flag_recip_range,
                                       flag_write_clash,
                                       flag_saturated,
                                       flag_record_error,
                                       running_q};
      ADDR_JOINTS:       read_value = {28'd0, cfg_joints};
      ADDR_KNOT_COUNT:   read_value = knot_count;
      ADDR_RECORD_COUNT: read_value = record_count;
      ADDR_BASE_ACCEL_X: read_value = cfg_base_accel_x;
      ADDR_BASE_ACCEL_Y: read_value = cfg_base_accel_y;
      ADDR_BASE_ACCEL_Z: read_value = cfg_base_accel_z;
      default: begin
        if (parent_hit) begin
          read_value = {28'd0, cfg_parent[4*parent_index +: 4]};
        end
      end
    endcase
  end

  // The holding register has no reset, so a read acknowledged across a core
  // reset still returns the value it read.
  always_ff @(posedge core_clk) begin
    if (perform & ~access_we) begin
      cross_rdata <= read_value;
    end
  end

endmodule
