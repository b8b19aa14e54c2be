// Tree sequencer. For each knot point it runs the kernel passes of the ROM,
// each once or over every link in tree order (forward: link 0 up, backward:
// link N-1 down), and then the dense product, one row of Minv broadcasts at a
// time once a result row slot is reserved. Every ROM word becomes one issue slot:
// a lane operation for the link's own tile or its parent's, an output-register
// load, a move through the spine and an SRAM request, all registered here.

module fdd_sequencer (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          cfg_enable,
  input  logic [3:0]    cfg_joints,
  input  logic [47:0]   cfg_parent,
  input  logic [31:0]   cfg_base_accel_x,
  input  logic [31:0]   cfg_base_accel_y,
  input  logic [31:0]   cfg_base_accel_z,
  input  logic          cfg_clear,

  output logic [3:0]    knot_joints,
  output logic [31:0]   knot_base_accel_x,
  output logic [31:0]   knot_base_accel_y,
  output logic [31:0]   knot_base_accel_z,

  input  logic [1:0]    buf_full,
  input  logic [1:0][3:0] buf_joints,
  output logic [1:0]    buf_release,
  output logic          record_drop,
  output logic          knot_buf,
  output logic          running,

  input  logic          row_free,

  output logic [11:0][57:0] tile_op,

  output logic [2:0]    mv_src,
  output logic [2:0]    mv_word,
  output logic [3:0]    mv_tile,
  output logic [2:0]    mv_dst,
  output logic [11:0]   mv_dst_tiles,
  output logic [1:0]    mv_stage_word,
  output logic          mv_gather,
  output logic          mv_zero,
  output logic          mv_result,
  output logic          mv_res_lane,
  output logic          mv_res_last,

  output logic          sram_ce,
  output logic          sram_we,
  output logic [1:0]    sram_macro,
  output logic [7:0]    sram_addr,
  output logic [2:0]    sram_wsel
);

  localparam logic [3:0] BASE_LINK = 4'd15;

  localparam logic [2:0] ROLE_SELF = 3'd1;
  localparam logic [2:0] ROLE_PARENT = 3'd2;
  localparam logic [2:0] ROLE_ALL = 3'd3;
  localparam logic [2:0] ROLE_SUBTREE = 3'd4;
  localparam logic [2:0] ROLE_ANCESTORS = 3'd5;
  localparam logic [2:0] ROLE_OTHER = 3'd6;

  localparam logic [1:0] ORDER_BACKWARD = 2'd1;
  localparam logic [1:0] ORDER_ONCE = 2'd2;

  localparam logic [2:0] SRC_NONE = 3'd0;
  localparam logic [2:0] SRC_TILE = 3'd1;
  localparam logic [2:0] SRC_SRAM = 3'd2;
  localparam logic [2:0] SRC_COLUMN = 3'd5;

  localparam logic [2:0] DST_NONE = 3'd0;
  localparam logic [2:0] DST_SELF = 3'd1;
  localparam logic [2:0] DST_PARENT = 3'd2;
  localparam logic [2:0] DST_BROADCAST = 3'd3;

  localparam logic [1:0] SRAM_READ = 2'd1;
  localparam logic [1:0] SRAM_WRITE = 2'd2;
  localparam logic [1:0] MACRO_II = 2'd1;

  localparam logic [1:0] ADDR_SELF = 2'd1;
  localparam logic [1:0] ADDR_PARENT = 2'd2;

  localparam logic [4:0] ENTRY_LINK = 5'd31;
  localparam logic [4:0] COLUMN_BASE = 5'd12;

  typedef enum logic [2:0] {
    IDLE,
    ANCESTRY,
    PASS_SETUP,
    PASS_RUN,
    PRODUCT,
    DRAIN
  } state_t;

  state_t state;

  // Kernel ROM, read into the instruction registers rom_* one cycle ahead
  // of issue, so that the ROM and the issue decode each get a cycle
  logic [3:0]  pass_index;
  logic [10:0] pc;
  logic        pass_valid;
  logic [1:0]  pass_order;
  logic [10:0] pass_start;

  logic        fetch_end;
  logic [2:0]  fetch_wait;
  logic [2:0]  fetch_lrole;
  logic        fetch_a_en;
  logic        fetch_a_src;
  logic [4:0]  fetch_a_rd0;
  logic        fetch_a_one;
  logic [4:0]  fetch_a_rd1;
  logic        fetch_a_acc;
  logic        fetch_a_neg;
  logic        fetch_a_last;
  logic        fetch_a_wr;
  logic [4:0]  fetch_a_wr_addr;
  logic        fetch_b_en;
  logic        fetch_b_src;
  logic [4:0]  fetch_b_rd0;
  logic        fetch_b_one;
  logic [4:0]  fetch_b_rd1;
  logic        fetch_b_acc;
  logic        fetch_b_neg;
  logic        fetch_b_last;
  logic        fetch_b_wr;
  logic [4:0]  fetch_b_wr_addr;
  logic [1:0]  fetch_orole;
  logic [1:0]  fetch_osel;
  logic [4:0]  fetch_oaddr;
  logic [2:0]  fetch_msrc;
  logic [2:0]  fetch_mword;
  logic [2:0]  fetch_mdst;
  logic [4:0]  fetch_maddr;
  logic        fetch_gather;
  logic [1:0]  fetch_sop;
  logic [1:0]  fetch_smacro;
  logic [1:0]  fetch_smode;
  logic [7:0]  fetch_saddr;
  logic [2:0]  fetch_mmask;
  logic [3:0]  fetch_mcol;

  logic        rom_end;
  logic [2:0]  rom_wait;
  logic [2:0]  rom_lrole;
  logic        rom_a_en;
  logic        rom_a_src;
  logic [4:0]  rom_a_rd0;
  logic        rom_a_one;
  logic [4:0]  rom_a_rd1;
  logic        rom_a_acc;
  logic        rom_a_neg;
  logic        rom_a_last;
  logic        rom_a_wr;
  logic [4:0]  rom_a_wr_addr;
  logic        rom_b_en;
  logic        rom_b_src;
  logic [4:0]  rom_b_rd0;
  logic        rom_b_one;
  logic [4:0]  rom_b_rd1;
  logic        rom_b_acc;
  logic        rom_b_neg;
  logic        rom_b_last;
  logic        rom_b_wr;
  logic [4:0]  rom_b_wr_addr;
  logic [1:0]  rom_orole;
  logic [1:0]  rom_osel;
  logic [4:0]  rom_oaddr;
  logic [2:0]  rom_msrc;
  logic [2:0]  rom_mword;
  logic [2:0]  rom_mdst;
  logic [4:0]  rom_maddr;
  logic        rom_gather;
  logic [1:0]  rom_sop;
  logic [1:0]  rom_smacro;
  logic [1:0]  rom_smode;
  logic [7:0]  rom_saddr;
  logic [2:0]  rom_mmask;
  logic [3:0]  rom_mcol;

  fdd_kernel_rom u_rom (
    .addr          (pc),
    .pass_index    (pass_index),
    .pass_valid    (pass_valid),
    .pass_order    (pass_order),
    .pass_start    (pass_start),
    .rom_end       (fetch_end),
    .rom_wait      (fetch_wait),
    .rom_lrole     (fetch_lrole),
    .rom_a_en      (fetch_a_en),
    .rom_a_src     (fetch_a_src),
    .rom_a_rd0     (fetch_a_rd0),
    .rom_a_one     (fetch_a_one),
    .rom_a_rd1     (fetch_a_rd1),
    .rom_a_acc     (fetch_a_acc),
    .rom_a_neg     (fetch_a_neg),
    .rom_a_last    (fetch_a_last),
    .rom_a_wr      (fetch_a_wr),
    .rom_a_wr_addr (fetch_a_wr_addr),
    .rom_b_en      (fetch_b_en),
    .rom_b_src     (fetch_b_src),
    .rom_b_rd0     (fetch_b_rd0),
    .rom_b_one     (fetch_b_one),
    .rom_b_rd1     (fetch_b_rd1),
    .rom_b_acc     (fetch_b_acc),
    .rom_b_neg     (fetch_b_neg),
    .rom_b_last    (fetch_b_last),
    .rom_b_wr      (fetch_b_wr),
    .rom_b_wr_addr (fetch_b_wr_addr),
    .rom_orole     (fetch_orole),
    .rom_osel      (fetch_osel),
    .rom_oaddr     (fetch_oaddr),
    .rom_msrc      (fetch_msrc),
    .rom_mword     (fetch_mword),
    .rom_mdst      (fetch_mdst),
    .rom_maddr     (fetch_maddr),
    .rom_gather    (fetch_gather),
    .rom_sop       (fetch_sop),
    .rom_smacro    (fetch_smacro),
    .rom_smode     (fetch_smode),
    .rom_saddr     (fetch_saddr),
    .rom_mmask     (fetch_mmask),
    .rom_mcol      (fetch_mcol)
  );

  logic        ir_valid;
  logic        fetch;
  logic [3:0]  link;
  logic [4:0]  link_entry;

  // Entry code 31 names entry 12 + link, the link's word of a column held in
  // every tile. The lane and output fields are replaced at fetch, where the
  // link is already the issuing one, because the issue decode into the tile
  // operation registers has no time to spare.
  assign link_entry = COLUMN_BASE + 5'(link);

  function automatic logic [4:0] entry_field(input logic [4:0] code,
                                             input logic [4:0] own_entry);
    entry_field = (code == ENTRY_LINK) ? own_entry : code;
  endfunction

  always_ff @(posedge clk) begin
    if (fetch) begin
      rom_end <= fetch_end;
      rom_wait <= fetch_wait;
      rom_lrole <= fetch_lrole;
      rom_a_en <= fetch_a_en;
      rom_a_src <= fetch_a_src;
      rom_a_rd0 <= entry_field(fetch_a_rd0, link_entry);
      rom_a_one <= fetch_a_one;
      rom_a_rd1 <= entry_field(fetch_a_rd1, link_entry);
      rom_a_acc <= fetch_a_acc;
      rom_a_neg <= fetch_a_neg;
      rom_a_last <= fetch_a_last;
      rom_a_wr <= fetch_a_wr;
      rom_a_wr_addr <= entry_field(fetch_a_wr_addr, link_entry);
      rom_b_en <= fetch_b_en;
      rom_b_src <= fetch_b_src;
      rom_b_rd0 <= entry_field(fetch_b_rd0, link_entry);
      rom_b_one <= fetch_b_one;
      rom_b_rd1 <= entry_field(fetch_b_rd1, link_entry);
      rom_b_acc <= fetch_b_acc;
      rom_b_neg <= fetch_b_neg;
      rom_b_last <= fetch_b_last;
      rom_b_wr <= fetch_b_wr;
      rom_b_wr_addr <= entry_field(fetch_b_wr_addr, link_entry);
      rom_orole <= fetch_orole;
      rom_osel <= fetch_osel;
      rom_oaddr <= entry_field(fetch_oaddr, link_entry);
      rom_msrc <= fetch_msrc;
      rom_mword <= fetch_mword;
      rom_mdst <= fetch_mdst;
      rom_maddr <= fetch_maddr;
      rom_gather <= fetch_gather;
      rom_sop <= fetch_sop;
      rom_smacro <= fetch_smacro;
      rom_smode <= fetch_smode;
      rom_saddr <= fetch_saddr;
      rom_mmask <= fetch_mmask;
      rom_mcol <= fetch_mcol;
    end
  end

  // Link walk
  logic [3:0]  parent;
  logic [3:0]  last_link;
  logic [2:0]  hold;
  logic        at_end;
  logic        backward;
  logic        once;
  logic        link_done;
  logic        rom_issue;

  // The tree is taken at the knot start, because JOINTS, PARENT_k and
  // BASE_ACCEL_* may change once ENABLE is cleared while a knot point finishes
  logic [47:0] knot_parent;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      knot_joints <= cfg_joints;
      knot_parent <= cfg_parent;
      knot_base_accel_x <= cfg_base_accel_x;
      knot_base_accel_y <= cfg_base_accel_y;
      knot_base_accel_z <= cfg_base_accel_z;
    end
  end

  assign parent = knot_parent[4 * link +: 4];
  assign last_link = knot_joints - 4'd1;
  assign link_done = once || (backward ? (link == 4'd0) : (link == last_link));
  assign rom_issue = state == PASS_RUN && ir_valid && hold == 3'd0 && !at_end;
  assign fetch = state == PASS_RUN && (!ir_valid || rom_issue);

  // Product rows
  logic [3:0]  row;
  logic [3:0]  column;
  logic [3:0]  row_length;
  logic [1:0]  credit;
  logic        row_start;
  logic        product_move;
  logic        product_done;
  logic [3:0]  drain_count;

  assign row_length = (knot_joints < 4'd2) ? 4'd2 : knot_joints;
  assign row_start = state == PRODUCT && column == 4'd0 && credit != 2'd0;
  assign product_move = state == PRODUCT && (column != 4'd0 || credit != 2'd0);
  assign product_done = product_move && column == row_length - 4'd1 && row == last_link;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      knot_buf <= 1'b0;
      pass_index <= 4'd0;
      pc <= 11'd0;
      link <= 4'd0;
      hold <= 3'd0;
      at_end <= 1'b0;
      ir_valid <= 1'b0;
      backward <= 1'b0;
      once <= 1'b0;
      row <= 4'd0;
      column <= 4'd0;
      drain_count <= 4'd0;
      buf_release <= 2'b00;
      record_drop <= 1'b0;
    end else begin
      buf_release <= 2'b00;
      record_drop <= 1'b0;
      case (state)
        // A held record framed under another JOINTS value is released without
        // a knot point and flagged, because its rows do not fit the new N.
        IDLE: begin
          if (cfg_enable && buf_full[knot_buf] && cfg_joints != buf_joints[knot_buf]) begin
            buf_release[knot_buf] <= 1'b1;
            record_drop <= 1'b1;
            knot_buf <= ~knot_buf;
          end else if (cfg_enable && buf_full[knot_buf]) begin
            pass_index <= 4'd0;
            link <= 4'd0;
            state <= ANCESTRY;
          end
        end

        ANCESTRY: begin
          link <= link + 4'd1;
          if (link == 4'd11) begin
            state <= PASS_SETUP;
          end
        end

        PASS_SETUP: begin
          if (pass_valid) begin
            backward <= pass_order == ORDER_BACKWARD;
            once <= pass_order == ORDER_ONCE;
            link <= (pass_order == ORDER_BACKWARD) ? last_link : 4'd0;
            pc <= pass_start;
            hold <= 3'd0;
            at_end <= 1'b0;
            ir_valid <= 1'b0;
            state <= PASS_RUN;
          end else begin
            buf_release[knot_buf] <= 1'b1;
            row <= 4'd0;
            column <= 4'd0;
            state <= PRODUCT;
          end
        end

        PASS_RUN: begin
          if (!ir_valid) begin
            ir_valid <= 1'b1;
            pc <= pc + 11'd1;
          end else if (hold != 3'd0) begin
            hold <= hold - 3'd1;
          end else if (at_end) begin
            at_end <= 1'b0;
            ir_valid <= 1'b0;
            pc <= pass_start;
            if (link_done) begin
              pass_index <= pass_index + 4'd1;
              state <= PASS_SETUP;
            end else if (backward) begin
              link <= link - 4'd1;
            end else begin
              link <= link + 4'd1;
            end
          end else begin
            pc <= pc + 11'd1;
            hold <= rom_wait;
            at_end <= rom_end;
          end
        end

        PRODUCT: begin
          if (product_move) begin
            if (column == row_length - 4'd1) begin
              column <= 4'd0;
              row <= row + 4'd1;
            end else begin
              column <= column + 4'd1;
            end
          end
          if (product_done) begin
            drain_count <= 4'd12;
            state <= DRAIN;
          end
        end

        DRAIN: begin
          drain_count <= drain_count - 4'd1;
          if (drain_count == 4'd0) begin
            knot_buf <= ~knot_buf;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign running = state != IDLE;

  // Row credits: two result slots, one reserved at each row start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 2'd2;
    end else if (row_start && !row_free) begin
      credit <= credit - 2'd1;
    end else if (row_free && !row_start) begin
      credit <= credit + 2'd1;
    end
  end

  // Product lane issue trails the broadcast move by three slots, and the
  // two result loads follow the last product by five and six slots
  logic [2:0]       lane_valid_pipe;
  logic [2:0][3:0]  lane_column_pipe;
  logic [2:0]       lane_last_pipe;
  logic [2:0]       lane_final_pipe;
  logic [4:0]       out_a_pipe;
  logic [4:0]       final_a_pipe;
  logic             out_b_q;
  logic             final_b_q;
  logic             product_column_real;
  logic             product_last;

  assign product_column_real = product_move && column < knot_joints;
  assign product_last = product_move && column == last_link;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_pipe <= 3'd0;
      lane_last_pipe <= 3'd0;
      lane_final_pipe <= 3'd0;
      out_a_pipe <= 5'd0;
      final_a_pipe <= 5'd0;
      out_b_q <= 1'b0;
      final_b_q <= 1'b0;
    end else begin
      lane_valid_pipe <= {lane_valid_pipe[1:0], product_column_real};
      lane_last_pipe <= {lane_last_pipe[1:0], product_last};
      lane_final_pipe <= {lane_final_pipe[1:0], product_last && row == last_link};
      out_a_pipe <= {out_a_pipe[3:0], lane_last_pipe[2]};
      final_a_pipe <= {final_a_pipe[3:0], lane_final_pipe[2]};
      out_b_q <= out_a_pipe[4];
      final_b_q <= final_a_pipe[4];
    end
  end

  always_ff @(posedge clk) begin
    lane_column_pipe <= {lane_column_pipe[1:0], column};
  end

  // Issue decode
  logic [11:0] self_tiles;
  logic [11:0] parent_tiles;
  logic [11:0] lane_tiles;
  logic [11:0] out_tiles;
  logic [11:0] dst_tiles;
  logic [21:0] lane_a_word;
  logic [21:0] lane_b_word;
  logic [1:0]  out_sel;
  logic [4:0]  out_addr;
  logic        product_lane;
  logic        product_out_a;
  logic        product_out_b;
  logic [3:0]  product_column;

  // Tiles beyond the last joint take no product operations, so that entries
  // they were never given cannot reach their status flags
  logic [11:0] joint_tiles;

  assign joint_tiles = ~(12'hFFF << knot_joints);
  assign self_tiles = 12'(1) << link;
  assign parent_tiles = (parent == BASE_LINK) ? 12'd0 : (12'(1) << parent);
  assign product_lane = lane_valid_pipe[2];
  assign product_column = lane_column_pipe[2];
  assign product_out_a = out_a_pipe[4];
  assign product_out_b = out_b_q;

  // Ancestor sets, one row per link, built in link order at the knot start
  logic [11:0][11:0] ancestors;
  logic [11:0]       subtree_tiles;
  logic [11:0]       ancestor_tiles;

  always_ff @(posedge clk) begin
    if (state == ANCESTRY) begin
      ancestors[link] <= (parent >= link || link > last_link) ? 12'd0
                         : (ancestors[parent] | parent_tiles);
    end
  end

  for (genvar t = 0; t < 12; t++) begin : g_subtree
    assign subtree_tiles[t] = ancestors[t][link] || link == 4'(t);
  end

  assign ancestor_tiles = ancestors[link];

  function automatic logic [11:0] role_tiles(input logic [2:0] role,
                                             input logic [11:0] self_set,
                                             input logic [11:0] parent_set,
                                             input logic [11:0] subtree_set,
                                             input logic [11:0] ancestor_set);
    case (role)
      ROLE_SELF:      role_tiles = self_set;
      ROLE_PARENT:    role_tiles = parent_set;
      ROLE_ALL:       role_tiles = 12'hFFF;
      ROLE_SUBTREE:   role_tiles = subtree_set;
      ROLE_ANCESTORS: role_tiles = ancestor_set;
      ROLE_OTHER:     role_tiles = ~(subtree_set | ancestor_set);
      default:        role_tiles = 12'd0;
    endcase
  endfunction

  always_comb begin
    lane_tiles = 12'd0;
    out_tiles = 12'd0;
    dst_tiles = 12'd0;
    lane_a_word = 22'd0;
    lane_b_word = 22'd0;
    out_sel = 2'd0;
    out_addr = 5'd0;
    if (product_lane) begin
      lane_tiles = joint_tiles;
      lane_a_word = {1'b1, 1'b1, 5'd0, 1'b0, 5'(product_column), product_column != 4'd0,
                     1'b1, product_column == last_link, 1'b0, 5'd0};
      lane_b_word = {1'b1, 1'b1, 5'd0, 1'b0, 5'(product_column) + 5'd12, product_column != 4'd0,
                     1'b1, product_column == last_link, 1'b0, 5'd0};
    end else if (rom_issue) begin
      lane_tiles = role_tiles(rom_lrole, self_tiles, parent_tiles, subtree_tiles, ancestor_tiles);
      lane_a_word = {rom_a_en, rom_a_src, rom_a_rd0, rom_a_one, rom_a_rd1, rom_a_acc,
                     rom_a_neg, rom_a_last, rom_a_wr, rom_a_wr_addr};
      lane_b_word = {rom_b_en, rom_b_src, rom_b_rd0, rom_b_one, rom_b_rd1, rom_b_acc,
                     rom_b_neg, rom_b_last, rom_b_wr, rom_b_wr_addr};
    end
    if (product_out_a || product_out_b) begin
      out_tiles = joint_tiles;
      out_sel = product_out_a ? 2'd2 : 2'd3;
    end else if (rom_issue) begin
      out_tiles = role_tiles({1'b0, rom_orole}, self_tiles, parent_tiles, subtree_tiles,
                             ancestor_tiles);
      out_sel = rom_osel;
      out_addr = rom_oaddr;
    end
    if (rom_issue && rom_mdst == DST_SELF) begin
      dst_tiles = self_tiles;
    end else if (rom_issue && rom_mdst == DST_PARENT) begin
      dst_tiles = parent_tiles;
    end
  end

  // Spine input writes land four slots after their move
  logic [3:0][11:0] in_tiles_pipe;
  logic [3:0][4:0]  in_addr_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_tiles_pipe <= '0;
    end else begin
      in_tiles_pipe <= {in_tiles_pipe[2:0], dst_tiles};
    end
  end

  // The entry code of maddr is replaced on its way into this pipeline,
  // which keeps the raw bits for the stage word as the move uses them
  always_ff @(posedge clk) begin
    in_addr_pipe <= {in_addr_pipe[2:0], entry_field(rom_maddr, link_entry)};
  end

  // Tile operation registers
  for (genvar t = 0; t < 12; t++) begin : g_tile_op
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_op[t] <= '0;
      end else begin
        tile_op[t] <= {lane_tiles[t] ? lane_a_word : 22'd0,
                       lane_tiles[t] ? lane_b_word : 22'd0,
                       out_tiles[t] ? out_sel : 2'd0,
                       out_addr,
                       in_tiles_pipe[3][t],
                       in_addr_pipe[3],
                       cfg_clear};
      end
    end
  end

  // Column masks of the Minv kernels
  logic mask_pass;

  always_comb begin
    case (rom_mmask)
      3'd1:    mask_pass = rom_mcol < 4'd12 && subtree_tiles[rom_mcol];
      3'd2:    mask_pass = rom_mcol < 4'd12 && subtree_tiles[rom_mcol] && rom_mcol != link;
      3'd3:    mask_pass = rom_mcol < 4'd12 && ancestor_tiles[rom_mcol];
      3'd4:    mask_pass = rom_mcol == link;
      3'd5:    mask_pass = parent != BASE_LINK;
      default: mask_pass = 1'b1;
    endcase
  end

  // Spine moves and SRAM requests
  logic [7:0] rom_address;
  logic       column_source;
  logic [2:0] move_source;
  logic [3:0] move_tile;

  // A column move (msrc 5) is a tile move from the output register of tile mcol
  assign column_source = rom_msrc == SRC_COLUMN;
  assign move_source = column_source ? SRC_TILE : rom_msrc;

  always_comb begin
    if (column_source) begin
      move_tile = rom_mcol;
    end else if ({1'b0, rom_orole} == ROLE_PARENT) begin
      move_tile = parent;
    end else begin
      move_tile = link;
    end
  end

  always_comb begin
    case (rom_smode)
      ADDR_SELF:   rom_address = {link, rom_saddr[3:0]};
      ADDR_PARENT: rom_address = {parent, rom_saddr[3:0]};
      default:     rom_address = rom_saddr;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mv_src <= SRC_NONE;
      mv_dst <= DST_NONE;
      mv_dst_tiles <= 12'd0;
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else if (product_move) begin
      mv_src <= SRC_SRAM;
      mv_dst <= product_column_real ? DST_BROADCAST : DST_NONE;
      mv_dst_tiles <= 12'd0;
      sram_ce <= product_column_real;
      sram_we <= 1'b0;
    end else if (rom_issue) begin
      mv_src <= move_source;
      mv_dst <= rom_mdst;
      mv_dst_tiles <= dst_tiles;
      sram_ce <= rom_sop == SRAM_READ || (rom_sop == SRAM_WRITE && mask_pass);
      sram_we <= rom_sop == SRAM_WRITE;
    end else begin
      mv_src <= SRC_NONE;
      mv_dst <= DST_NONE;
      mv_dst_tiles <= 12'd0;
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (product_move) begin
      mv_word <= {2'b00, column[0]};
      mv_tile <= 4'd0;
      mv_stage_word <= 2'd0;
      sram_macro <= MACRO_II;
      // Minv[row][column] is word column mod 2 of row 16 row + 8 + column / 2
      sram_addr <= {row, 1'b1, column[3:1]};
      sram_wsel <= 3'd0;
    end else begin
      mv_word <= rom_mword;
      mv_tile <= move_tile;
      mv_stage_word <= rom_maddr[1:0];
      sram_macro <= rom_smacro;
      sram_addr <= rom_address;
      sram_wsel <= rom_mword;
    end
    mv_result <= rst_n && (product_out_a || product_out_b);
    mv_gather <= rst_n && rom_issue && rom_gather;
    mv_zero <= rst_n && rom_issue && !mask_pass;
    mv_res_lane <= product_out_b;
    mv_res_last <= (product_out_a && final_a_pipe[4]) || (product_out_b && final_b_q);
  end

endmodule
