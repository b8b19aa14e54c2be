// Replay of the fdd_tile vectors in tests/cases: clock, watchdog, vector
// memory, comparison and the BENCH PASS or BENCH FAIL verdict. A bench module
// includes it and then places the tile as dut (tb/fdd_tile_tb.sv at the size
// as synthesised, tb/fdd_tile_entries_tb.sv at another size).

  localparam int DEPTH = 8192;
  localparam int EXPECTED_BITS = 40;
  localparam int STIMULUS_BITS = 125;
  localparam int LINE_BITS = 168;
  localparam int REPORT_LIMIT = 12;

  typedef struct packed {
    logic        rst_n;
    logic        a_en;
    logic        a_src;
    logic [4:0]  a_rd0;
    logic        a_one;
    logic [4:0]  a_rd1;
    logic        a_acc;
    logic        a_neg;
    logic        a_last;
    logic        a_wr;
    logic [4:0]  a_wr_addr;
    logic        b_en;
    logic        b_src;
    logic [4:0]  b_rd0;
    logic        b_one;
    logic [4:0]  b_rd1;
    logic        b_acc;
    logic        b_neg;
    logic        b_last;
    logic        b_wr;
    logic [4:0]  b_wr_addr;
    logic [1:0]  out_sel;
    logic [4:0]  out_addr;
    logic        in_wr;
    logic [4:0]  in_addr;
    logic        clear_status;
    logic        spine_in_valid;
    logic [31:0] spine_in_data;
    logic        broadcast_valid;
    logic [31:0] broadcast_data;
  } stimulus_t;

  typedef struct packed {
    logic        check_data;
    logic [1:0]  check_sat;
    logic        check_clash;
    logic        spine_out_valid;
    logic [31:0] spine_out_data;
    logic [1:0]  status_sat;
    logic        status_write_clash;
  } expected_t;

  logic core_clk = 1'b0;
  stimulus_t stimulus;

  logic        spine_out_valid;
  logic [31:0] spine_out_data;
  logic [1:0]  status_sat;
  logic        status_write_clash;
  logic [1:0]  scan_out;


  real period_ns = 0.888;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // watchdog
  initial begin
    #(period_ns * (DEPTH + 100));
    $display("BENCH FAIL watchdog: vectors did not finish");
    $finish;
  end

  logic [LINE_BITS-1:0] vectors [0:DEPTH];
  string  case_name;
  int     cycles;
  int     errors = 0;
  int     compared = 0;
  int     outputs_seen = 0;
  int     flags_seen = 0;

  function automatic stimulus_t stimulus_of(int line);
    return stimulus_t'(vectors[line][EXPECTED_BITS +: STIMULUS_BITS]);
  endfunction

  function automatic expected_t expected_of(int line);
    return expected_t'(vectors[line][EXPECTED_BITS-1:0]);
  endfunction

  task automatic mismatch(int cycle, string what, logic [31:0] want, logic [31:0] got);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("%s cycle %0d: %s expected %h, got %h", case_name, cycle, what, want, got);
    end
  endtask

  task automatic compare(int cycle, expected_t want);
    compared++;
    if (spine_out_valid !== want.spine_out_valid) begin
      mismatch(cycle, "spine_out_valid", 32'(want.spine_out_valid), 32'(spine_out_valid));
    end
    if (want.check_data && spine_out_data !== want.spine_out_data) begin
      mismatch(cycle, "spine_out_data", want.spine_out_data, spine_out_data);
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (want.check_sat[lane] && status_sat[lane] !== want.status_sat[lane]) begin
        mismatch(cycle, $sformatf("status_sat[%0d]", lane), 32'(want.status_sat[lane]), 32'(status_sat[lane]));
      end
    end
    if (want.check_clash && status_write_clash !== want.status_write_clash) begin
      mismatch(cycle, "status_write_clash", 32'(want.status_write_clash), 32'(status_write_clash));
    end
    if (want.spine_out_valid) begin
      outputs_seen++;
    end
    if ((want.check_sat & want.status_sat) != 2'b00 || (want.check_clash && want.status_write_clash)) begin
      flags_seen++;
    end
  endtask

  initial begin
    stimulus = '0;
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("BENCH FAIL no +case=NAME given");
      $finish;
    end
    for (int line = 0; line <= DEPTH; line++) begin
      vectors[line] = '0;
    end
    $readmemh({"tests/cases/", case_name, ".hex"}, vectors);
    cycles = int'(vectors[0]);
    if (cycles < 1 || cycles > DEPTH) begin
      $display("BENCH FAIL %s: cycle count %0d unreadable or out of range", case_name, cycles);
      $finish;
    end

    // replay
    stimulus = stimulus_of(1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      compare(cycle, expected_of(cycle + 1));
      if (cycle + 1 < cycles) begin
        stimulus = stimulus_of(cycle + 2);
      end
    end

    $display("%s: %0d cycles, %0d output words, %0d cycles with a flag up, %0d mismatches",
             case_name, cycles, outputs_seen, flags_seen, errors);
    if (errors == 0 && outputs_seen > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end
