// Tile register file with five read ports, three write ports and full bypass.
// Each read port selects its entry through a balanced tree of 2:1 multiplexers
// on the address bits, followed by a bypass stage that returns write data of
// the same cycle. Write addresses, enables and data all come from registers,
// and the bypass selects settle while the tree is still resolving.

module fdd_tile_regfile #(
  parameter int ENTRIES = 24
) (
  input  logic           clk,

  input  logic           spine_write,
  input  logic [4:0]     spine_write_addr,
  input  logic [31:0]    spine_write_data,
  input  logic           lane_a_write,
  input  logic [4:0]     lane_a_write_addr,
  input  logic [31:0]    lane_a_write_data,
  input  logic           lane_b_write,
  input  logic [4:0]     lane_b_write_addr,
  input  logic [31:0]    lane_b_write_data,

  input  logic [4:0][4:0]  read_addr,
  output logic [4:0][31:0] read_data,

  output logic           write_clash
);

  localparam int ADDRESSES = 32;

  logic [ADDRESSES-1:0][31:0] entry_table;

  logic spine_commit;
  logic lane_a_commit;
  logic lane_b_commit;

  // Write enables
  // Writes to addresses at or above ENTRIES are dropped here, which also
  // keeps them out of the bypass. They still count as a clash.
  assign spine_commit = spine_write & (32'(spine_write_addr) < ENTRIES);
  assign lane_a_commit = lane_a_write & (32'(lane_a_write_addr) < ENTRIES);
  assign lane_b_commit = lane_b_write & (32'(lane_b_write_addr) < ENTRIES);

  assign write_clash = (spine_write & lane_a_write & (spine_write_addr == lane_a_write_addr))
                     | (spine_write & lane_b_write & (spine_write_addr == lane_b_write_addr))
                     | (lane_a_write & lane_b_write & (lane_a_write_addr == lane_b_write_addr));

  // Entries, spine over lane A over lane B
  for (genvar index = 0; index < ADDRESSES; index++) begin : g_entry
    if (index < ENTRIES) begin : g_stored
      logic [31:0] value_q;
      logic spine_hit;
      logic lane_a_hit;
      logic lane_b_hit;

      assign spine_hit = spine_commit & (spine_write_addr == 5'(index));
      assign lane_a_hit = lane_a_commit & (lane_a_write_addr == 5'(index));
      assign lane_b_hit = lane_b_commit & (lane_b_write_addr == 5'(index));

      always_ff @(posedge clk) begin
        if (spine_hit | lane_a_hit | lane_b_hit) begin
          value_q <= spine_hit ? spine_write_data : (lane_a_hit ? lane_a_write_data : lane_b_write_data);
        end
      end

      assign entry_table[index] = value_q;
    end else begin : g_absent
      assign entry_table[index] = '0;
    end
  end

  // Read ports
  function automatic logic [31:0] select_entry(input logic [ADDRESSES-1:0][31:0] table_value, input logic [4:0] address);
    logic [31:0] node [ADDRESSES];
    for (int leaf = 0; leaf < ADDRESSES; leaf++) begin
      node[leaf] = table_value[leaf];
    end
    for (int level = 0; level < 5; level++) begin
      for (int pair = 0; pair < (ADDRESSES >> (level + 1)); pair++) begin
        node[pair] = address[level] ? node[2*pair+1] : node[2*pair];
      end
    end
    return node[0];
  endfunction

  for (genvar port = 0; port < 5; port++) begin : g_read
    logic [31:0] stored;
    logic        spine_bypass;
    logic        lane_a_bypass;
    logic        lane_b_bypass;

    assign stored = select_entry(entry_table, read_addr[port]);
    assign spine_bypass = spine_commit & (spine_write_addr == read_addr[port]);
    assign lane_a_bypass = lane_a_commit & (lane_a_write_addr == read_addr[port]);
    assign lane_b_bypass = lane_b_commit & (lane_b_write_addr == read_addr[port]);

    always_comb begin
      if (spine_bypass) begin
        read_data[port] = spine_write_data;
      end else if (lane_a_bypass) begin
        read_data[port] = lane_a_write_data;
      end else if (lane_b_bypass) begin
        read_data[port] = lane_b_write_data;
      end else begin
        read_data[port] = stored;
      end
    end
  end

endmodule
