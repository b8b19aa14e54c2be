// godwit_fdd testbench: solver streams, register port and resets

`timescale 1ns/1ps

module godwit_fdd_tb;

  localparam real CFG_PERIOD_NS = 5.0;
  localparam int  CSR_TIMEOUT = 64;
  localparam int  REPORT_LIMIT = 16;
  localparam int  MAX_BEATS = 4096;
  localparam int  MAX_KNOTS = 64;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  CFG_RESET_CYCLES = 4;
  localparam int  KNOT_TIMEOUT = 40000;
  localparam int  RANGE_PHASE = 20;

  // register map
  localparam logic [11:0] ID           = 12'h000;
  localparam logic [11:0] CONTROL      = 12'h001;
  localparam logic [11:0] STATUS       = 12'h002;
  localparam logic [11:0] JOINTS       = 12'h003;
  localparam logic [11:0] KNOT_COUNT   = 12'h004;
  localparam logic [11:0] RECORD_COUNT = 12'h005;
  localparam logic [11:0] BASE_ACCEL_X = 12'h008;
  localparam logic [11:0] BASE_ACCEL_Y = 12'h009;
  localparam logic [11:0] BASE_ACCEL_Z = 12'h00A;
  localparam logic [11:0] PARENT_0     = 12'h010;

  localparam logic [31:0] ID_VALUE = 32'h47464401;
  localparam logic [31:0] GRAVITY  = 32'h0009CF5C;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] CLEAR  = 32'h2;

  localparam int RUNNING        = 0;
  localparam int RECORD_ERROR   = 1;
  localparam int SATURATED      = 2;
  localparam int WRITE_CLASH    = 3;
  localparam int RECIP_RANGE    = 4;
  localparam int TREE_ERROR     = 5;
  localparam int CONFIG_LOCKED  = 6;
  localparam int ADDRESS_ERROR  = 7;

  // clocks and resets
  real core_period_ns = 0.888;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The phase offset keeps cfg_clk edges off core_clk edges at the start.
  initial begin
    #1.3;
    forever begin
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  // design
  logic         solver_in_valid = 1'b0;
  logic         solver_in_ready;
  logic [127:0] solver_in_data = '0;
  logic         solver_in_last = 1'b0;
  logic         solver_out_valid;
  logic         solver_out_ready = 1'b0;
  logic [127:0] solver_out_data;
  logic         solver_out_last;
  logic         csr_req = 1'b0;
  logic         csr_ack;
  logic         csr_we = 1'b0;
  logic [11:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic [31:0]  csr_rdata;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_out;

  godwit_fdd dut (
    .core_clk         (core_clk),
    .cfg_clk          (cfg_clk),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .solver_in_valid  (solver_in_valid),
    .solver_in_ready  (solver_in_ready),
    .solver_in_data   (solver_in_data),
    .solver_in_last   (solver_in_last),
    .solver_out_valid (solver_out_valid),
    .solver_out_ready (solver_out_ready),
    .solver_out_data  (solver_out_data),
    .solver_out_last  (solver_out_last),
    .csr_req          (csr_req),
    .csr_ack          (csr_ack),
    .csr_we           (csr_we),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_rdata        (csr_rdata),
    .scan_mode        (scan_mode),
    .scan_en          (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  // error reporting
  string test_name = "workload";
  int    errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR %s at %t: %s", test_name, $realtime, message);
    end
  endtask

  // core cycle count
  longint core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // input stream driver
  logic [128:0] in_queue [$];
  int  in_valid_percent = 100;
  bit  in_flush = 1'b0;
  int  beats_taken = 0;

  always @(posedge core_clk) begin
    automatic bit taken = solver_in_valid && solver_in_ready;
    if (taken) begin
      if (in_queue.size() > 0) begin
        void'(in_queue.pop_front());
      end
      beats_taken++;
    end
    if (in_flush) begin
      in_queue.delete();
      solver_in_valid <= 1'b0;
    end else if (solver_in_valid && !taken) begin
      solver_in_valid <= 1'b1;
    end else if (in_queue.size() > 0 && $urandom_range(99) < in_valid_percent) begin
      solver_in_valid <= 1'b1;
      {solver_in_last, solver_in_data} <= in_queue[0];
    end else begin
      solver_in_valid <= 1'b0;
      solver_in_last <= 1'($urandom);
      solver_in_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // output stream monitor
  bit  show_beats = $test$plusargs("show_beats");
  logic [128:0] out_expected [$];
  int  out_ready_percent = 100;
  bit  out_stall = 1'b0;
  bit  out_discard = 1'b0;
  int  beats_out = 0;
  int  knots_out = 0;
  longint last_beat_cycle [MAX_KNOTS];
  logic         held_valid = 1'b0;
  logic [128:0] held_beat = '0;
  int  longest_stall = 0;
  int  stall_cycles = 0;

  always @(posedge core_clk) begin
    if (solver_out_valid && solver_out_ready) begin
      if (out_expected.size() == 0 && !out_discard) begin
        fail($sformatf("output beat %0d not expected: %h", beats_out, {solver_out_last, solver_out_data}));
      end else if (!out_discard) begin
        if ({solver_out_last, solver_out_data} !== out_expected[0]) begin
          fail($sformatf("output beat %0d: expected last %b data %h, got last %b data %h", beats_out,
                         out_expected[0][128], out_expected[0][127:0], solver_out_last, solver_out_data));
        end
        void'(out_expected.pop_front());
      end
      if (show_beats) begin
        $display("beat %0d cycle %0d: %h", beats_out, core_cycle, {solver_out_last, solver_out_data});
      end
      beats_out++;
      if (solver_out_last) begin
        if (knots_out < MAX_KNOTS) begin
          last_beat_cycle[knots_out] = core_cycle;
        end
        knots_out++;
      end
    end

    // an offered beat stays put until taken
    if (held_valid && core_rst_n) begin
      if (!solver_out_valid) begin
        fail("solver_out_valid fell before the beat was taken");
      end else if ({solver_out_last, solver_out_data} !== held_beat) begin
        fail("solver_out_data or solver_out_last changed before the beat was taken");
      end
    end
    held_valid <= solver_out_valid && !solver_out_ready && core_rst_n;
    held_beat <= {solver_out_last, solver_out_data};

    if (solver_out_valid && !solver_out_ready) begin
      stall_cycles++;
    end else begin
      stall_cycles = 0;
    end
    if (stall_cycles > longest_stall) begin
      longest_stall = stall_cycles;
    end
    solver_out_ready <= !out_stall && $urandom_range(99) < out_ready_percent;
  end

  // no transfer while the logic behind a port is in reset
  always @(posedge core_clk) begin
    if (!core_rst_n && solver_in_ready) begin
      fail("solver_in_ready high at an edge with core_rst_n low");
    end
    if (!core_rst_n && solver_out_valid) begin
      fail("solver_out_valid high at an edge with core_rst_n low");
    end
  end

  // csr_ack comes from a flop with a synchronous reset, so it may still be
  // high at the first cfg_clk edge after cfg_rst_n falls.
  int cfg_reset_edges = 0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n && csr_ack && cfg_reset_edges > 0) begin
      fail("csr_ack high during a cfg reset");
    end
    cfg_reset_edges <= cfg_rst_n ? 0 : cfg_reset_edges + 1;
  end

  // csr_rdata keeps the data of the last read until the next read is
  // acknowledged. A cfg reset may change it, so we start watching again one
  // edge after the reset port is seen high. csr_we is taken from the edges
  // before the acknowledge, because the host changes it at that edge.
  logic [31:0] rdata_seen = '0;
  logic        ack_seen = 1'b0;
  logic        request_we = 1'b0;
  bit          rdata_watch = 1'b0;

  always @(posedge cfg_clk) begin
    if (rdata_watch && cfg_rst_n && csr_rdata !== rdata_seen && !(csr_ack && !ack_seen && !request_we)) begin
      fail($sformatf("csr_rdata changed from %h to %h outside a read acknowledge", rdata_seen, csr_rdata));
    end
    rdata_watch <= cfg_rst_n;
    rdata_seen <= csr_rdata;
    ack_seen <= csr_ack;
    if (csr_req && !csr_ack) begin
      request_we <= csr_we;
    end
  end

  // register port host
  task automatic csr_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int waited;
    done = 1'b0;
    read_data = '0;
    @(posedge cfg_clk);
    if (!cfg_rst_n) begin
      return;
    end
    csr_req <= 1'b1;
    csr_we <= write;
    csr_addr <= address;
    csr_wdata <= data;

    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!csr_ack && cfg_rst_n && waited < CSR_TIMEOUT);
    if (!cfg_rst_n) begin
      csr_req <= 1'b0;
      return;
    end
    if (!csr_ack) begin
      fail($sformatf("no csr_ack within %0d cfg_clk cycles, address %h", CSR_TIMEOUT, address));
      csr_req <= 1'b0;
      return;
    end
    read_data = csr_rdata;
    csr_req <= 1'b0;
    csr_we <= 1'($urandom);
    csr_addr <= 12'($urandom);
    csr_wdata <= $urandom;

    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (csr_ack && cfg_rst_n && waited < CSR_TIMEOUT);
    if (csr_ack && cfg_rst_n) begin
      fail($sformatf("csr_ack stuck high, address %h", address));
    end
    done = 1'b1;
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    csr_access(1'b1, address, data, unused, done);
    if (!done) begin
      fail($sformatf("write to %h not completed", address));
    end
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    csr_access(1'b0, address, '0, data, done);
    if (!done) begin
      fail($sformatf("read of %h not completed", address));
    end
  endtask

  task automatic csr_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    csr_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  task automatic status_expect(input int bit_index, input bit expected);
    csr_expect(STATUS, 32'(expected) << bit_index, 32'h1 << bit_index);
  endtask

  // resets
  int resets_with_input_offered = 0;
  int resets_with_output_offered = 0;

  task automatic core_reset(input int cycles);
    #(core_period_ns * ($urandom_range(10, 90) / 100.0));
    resets_with_input_offered += int'(solver_in_valid);
    resets_with_output_offered += int'(solver_out_valid);
    core_rst_n = 1'b0;
    #(core_period_ns * cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset(input int cycles);
    #(CFG_PERIOD_NS * ($urandom_range(10, 90) / 100.0));
    cfg_rst_n = 1'b0;
    #(CFG_PERIOD_NS * cycles);
    cfg_rst_n = 1'b1;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // stream bookkeeping across a core reset
  task automatic streams_lost();
    in_flush = 1'b1;
    out_discard = 1'b1;
    out_expected.delete();
    core_cycles(2);
    in_flush = 1'b0;
  endtask

  task automatic streams_resume();
    out_discard = 1'b0;
  endtask

  // knot-point cases
  localparam int CONFIG_WORDS = 19;
  localparam logic [128:0] UNLOADED = 129'(1) << 128;

  logic [31:0]  case_config [CONFIG_WORDS];
  logic [128:0] case_in [MAX_BEATS];
  logic [128:0] case_out [MAX_BEATS];
  string case_name;
  string case_folder = "tests/cases";
  int case_joints;
  int case_knots;

  function automatic logic [31:0] case_parent(input int link);
    return case_config[2 + link];
  endfunction

  function automatic logic [31:0] case_accel(input int axis);
    return case_config[14 + axis];
  endfunction

  task automatic load_case(input string name);
    int beats;
    case_name = name;
    foreach (case_config[index]) begin
      case_config[index] = '0;
    end
    for (int beat = 0; beat < MAX_BEATS; beat++) begin
      case_in[beat] = UNLOADED;
      case_out[beat] = UNLOADED;
    end
    $readmemh({case_folder, "/", name, "_config.hex"}, case_config);
    $readmemh({case_folder, "/", name, "_in.hex"}, case_in);
    $readmemh({case_folder, "/", name, "_out.hex"}, case_out);

    case_joints = int'(case_config[0]);
    case_knots = int'(case_config[1]);
    beats = 6 * case_joints * case_knots;
    if (case_joints < 1 || case_joints > 12 || case_knots < 1 || beats >= MAX_BEATS
        || case_in[beats - 1][128] || case_out[beats - 1][128] || !case_in[beats][128] || !case_out[beats][128]) begin
      fail($sformatf("case %s: vectors missing or inconsistent (%0d joints, %0d knot points)", name, case_joints, case_knots));
      case_knots = 0;
    end
  endtask

  task automatic configure_case();
    csr_write(JOINTS, case_config[0]);
    csr_write(BASE_ACCEL_X, case_accel(0));
    csr_write(BASE_ACCEL_Y, case_accel(1));
    csr_write(BASE_ACCEL_Z, case_accel(2));
    for (int link = 0; link < 12; link++) begin
      csr_write(PARENT_0 + 12'(link), case_parent(link));
    end
    csr_write(CONTROL, ENABLE);
    csr_expect(CONTROL, ENABLE);
  endtask

  task automatic queue_knots(input int first, input int count);
    int beats_per_knot = 6 * case_joints;
    for (int knot = first; knot < first + count; knot++) begin
      for (int beat = 0; beat < beats_per_knot; beat++) begin
        in_queue.push_back({beat == beats_per_knot - 1, case_in[knot * beats_per_knot + beat][127:0]});
        out_expected.push_back({beat == beats_per_knot - 1, case_out[knot * beats_per_knot + beat][127:0]});
      end
    end
  endtask

  task automatic wait_results(input int cycles);
    int waited = 0;
    while (out_expected.size() > 0 && waited < cycles) begin
      core_cycles(1);
      waited++;
    end
    if (out_expected.size() > 0) begin
      fail($sformatf("case %s: %0d result beats still missing after %0d cycles", case_name, out_expected.size(), cycles));
    end
  endtask

  task automatic run_case(input string name);
    int knots_before = knots_out;
    load_case(name);
    if (case_knots == 0) begin
      return;
    end
    configure_case();
    queue_knots(0, case_knots);
    wait_results(KNOT_TIMEOUT * case_knots);
    csr_expect(KNOT_COUNT, 32'(case_knots));
    csr_expect(RECORD_COUNT, 32'(case_knots));
    status_expect(SATURATED, case_config[17][0]);
    status_expect(RECIP_RANGE, case_config[18][0]);
    csr_expect(STATUS, 32'h0, 32'h1 << RECORD_ERROR | 32'h1 << WRITE_CLASH | 32'h1 << TREE_ERROR
                               | 32'h1 << CONFIG_LOCKED | 32'h1 << ADDRESS_ERROR);
    csr_write(CONTROL, ENABLE | CLEAR);
    csr_expect(STATUS, 32'h0, 32'hFE);
    if (knots_out - knots_before != case_knots) begin
      fail($sformatf("case %s: %0d knot points ended with solver_out_last, expected %0d",
                     name, knots_out - knots_before, case_knots));
    end
  endtask

  // The steady-state interval is the mean spacing of solver_out_last beats
  // after the first knot point, whose latency includes the pipeline fill.
  task automatic report_knot_interval();
    if (knots_out < 3) begin
      fail($sformatf("only %0d knot points, too few to measure the interval", knots_out));
      return;
    end
    $display("knot points ended at core cycles %0d ... %0d", last_beat_cycle[0], last_beat_cycle[knots_out - 1]);
    $display("FIGURE knot_cycles %0d",
             (last_beat_cycle[knots_out - 1] - last_beat_cycle[1] + (knots_out - 2) / 2) / (knots_out - 2));
  endtask

  task automatic run_named_case(input string name);
    case (name)
      "workload": begin
        run_case("chain12");
        report_knot_interval();
      end
      "fullrange": begin
        run_case("fullrange");
        test_range_phase();
        test_clear_in_product();
      end
      "backpressure": begin
        int total;
        in_valid_percent = 60;
        out_ready_percent = 55;
        load_case("chain12");
        total = 6 * case_joints * case_knots;
        fork
          run_case("chain12");
          begin
            for (int stall = 0; stall < 3; stall++) begin
              wait (beats_out >= total * (1 + 3 * stall) / 10 + 3);
              out_stall = 1'b1;
              core_cycles(45 + 10 * stall);
              out_stall = 1'b0;
            end
          end
        join
        if (longest_stall < 40) begin
          fail($sformatf("longest output stall was %0d cycles, wanted at least 40", longest_stall));
        end
        test_bad_records();
      end
      default: begin
        run_case(name);
      end
    endcase
  endtask

  // The raw record of fullrange once more, after the real one. All its
  // divisors are out of range, and its first reciprocal is made to start 17
  // cycles (mod 32) after the last one of the real record, because a divider
  // that stayed busy would finish again there and overwrite 0x7FFFFFFF. The
  // phase of the held last beat was measured on the RTL and has to be
  // measured again when the kernel schedule or the loader latency changes.
  task automatic test_range_phase();
    int beats_per_knot = 6 * case_joints;
    int knots_before = knots_out;
    longint reference = last_beat_cycle[knots_out - 1];

    for (int beat = 0; beat < beats_per_knot; beat++) begin
      out_expected.push_back({beat == beats_per_knot - 1, case_out[beat][127:0]});
    end
    for (int beat = 0; beat < beats_per_knot - 1; beat++) begin
      in_queue.push_back({1'b0, case_in[beat][127:0]});
    end
    wait (in_queue.size() == 0);
    do begin
      @(negedge core_clk);
    end while ((core_cycle - reference) % 32 != RANGE_PHASE);
    in_queue.push_back({1'b1, case_in[beats_per_knot - 1][127:0]});

    wait_results(KNOT_TIMEOUT);
    if (knots_out != knots_before + 1) begin
      fail($sformatf("%0d knot points ended for the held record, expected 1", knots_out - knots_before));
    end
    status_expect(SATURATED, case_config[17][0]);
    status_expect(RECIP_RANGE, case_config[18][0]);
    csr_expect(KNOT_COUNT, 32'(case_knots + 1));
  endtask

  // CONTROL.CLEAR written while the raw record's product rows saturate. At
  // most two rows that are not yet out when the write is acknowledged can
  // have started before it, so every later row saturates after the CLEAR,
  // and SATURATED must read 1 once the knot point is out.
  task automatic test_clear_in_product();
    int beats_per_knot = 6 * case_joints;
    logic [31:0] status;
    for (int trial = 0; trial < 4; trial++) begin
      int first_beat;
      int rows_out;
      bit later_clamp = 1'b0;
      csr_write(CONTROL, ENABLE | CLEAR);
      first_beat = beats_out;
      queue_knots(0, 1);
      wait (beats_out > first_beat + 6 * trial);
      csr_write(CONTROL, ENABLE | CLEAR);
      rows_out = (beats_out - first_beat) / 6;
      wait_results(KNOT_TIMEOUT);
      for (int beat = 6 * (rows_out + 2); beat < beats_per_knot; beat++) begin
        for (int word = 0; word < 4; word++) begin
          later_clamp |= case_out[beat][32 * word +: 32] inside {32'h7FFFFFFF, 32'h80000000};
        end
      end
      if (!later_clamp) begin
        fail($sformatf("CLEAR in row %0d of the product: no later row of the case saturates", rows_out));
      end
      csr_read(STATUS, status);
      if (!status[SATURATED]) begin
        fail($sformatf("SATURATED reads 0 after rows %0d to %0d saturated, which started after a CLEAR",
                       rows_out + 2, case_joints - 1));
      end
    end
  endtask

  // short and long records are dropped and flagged
  task automatic test_bad_records();
    int beats_per_knot = 6 * case_joints;
    int knots_before;
    csr_write(CONTROL, ENABLE | CLEAR);
    status_expect(RECORD_ERROR, 1'b0);

    // short: solver_in_last three beats early
    for (int index = 0; index < beats_per_knot - 3; index++) begin
      in_queue.push_back({index == beats_per_knot - 4, case_in[index][127:0]});
    end
    wait (in_queue.size() == 0);
    core_cycles(20);
    status_expect(RECORD_ERROR, 1'b1);
    csr_write(CONTROL, ENABLE | CLEAR);

    // long: no solver_in_last on beat 6N-1, and the tail runs 96 beats
    // more, so that a loader that counts on through 16 links would see its
    // solver_in_last exactly where a record of N links ends
    knots_before = knots_out;
    for (int index = 0; index < beats_per_knot + 96; index++) begin
      in_queue.push_back({index == beats_per_knot + 95, case_in[index % (beats_per_knot * case_knots)][127:0]});
    end
    wait (in_queue.size() == 0);
    core_cycles(20);
    status_expect(RECORD_ERROR, 1'b1);
    csr_expect(RECORD_COUNT, 32'(case_knots));

    queue_knots(1, 1);
    wait_results(2 * KNOT_TIMEOUT);
    if (knots_out != knots_before + 1) begin
      fail($sformatf("%0d knot points ended after the bad records, expected 1", knots_out - knots_before));
    end
    csr_expect(RECORD_COUNT, 32'(case_knots + 1));
    csr_write(CONTROL, ENABLE | CLEAR);
    status_expect(RECORD_ERROR, 1'b0);
  endtask

  // register traffic while the unit runs
  task automatic test_registers_running();
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] previous_count = 0;
    bit seen_running = 1'b0;
    bit finished = 1'b0;
    int reads = 0;
    int span;
    longint idle_by;
    load_case("chain12");
    if (case_knots == 0) begin
      return;
    end
    configure_case();
    fork
      begin
        queue_knots(0, case_knots);
        wait_results(KNOT_TIMEOUT * case_knots);
        finished = 1'b1;
      end
      begin
        while (!finished) begin
          csr_read(STATUS, status);
          seen_running |= status[RUNNING];
          csr_read(KNOT_COUNT, count);
          if (count < previous_count || count > 32'(case_knots)) begin
            fail($sformatf("KNOT_COUNT went from %0d to %0d", previous_count, count));
          end
          previous_count = count;
          csr_read(RECORD_COUNT, count);
          if (count < previous_count || count > 32'(case_knots)) begin
            fail($sformatf("RECORD_COUNT %0d with KNOT_COUNT %0d", count, previous_count));
          end
          csr_expect(CONTROL, ENABLE);
          csr_expect(JOINTS, case_config[0]);
          csr_expect(BASE_ACCEL_X + 12'(reads % 3), case_accel(reads % 3));
          csr_expect(PARENT_0 + 12'(reads % 12), case_parent(reads % 12));
          reads++;
          csr_write(JOINTS, 32'd1);
          csr_write(PARENT_0 + 12'($urandom_range(11)), 32'd0);
          csr_write(BASE_ACCEL_X + 12'($urandom_range(2)), 32'hDEADBEEF);
          status_expect(CONFIG_LOCKED, 1'b1);
          csr_write(CONTROL, ENABLE | CLEAR);
          csr_expect(ID, ID_VALUE);
          csr_expect(12'h0FF, 32'h0);
          status_expect(ADDRESS_ERROR, 1'b1);
          csr_write(CONTROL, ENABLE | CLEAR);
        end
      end
    join
    if (!seen_running) begin
      fail("STATUS.RUNNING never read as 1 while knot points ran");
    end
    csr_expect(JOINTS, case_config[0]);
    for (int link = 0; link < 12; link++) begin
      csr_expect(PARENT_0 + 12'(link), case_parent(link));
    end
    csr_expect(BASE_ACCEL_X, case_accel(0));
    csr_expect(BASE_ACCEL_Y, case_accel(1));
    csr_expect(BASE_ACCEL_Z, case_accel(2));
    csr_expect(KNOT_COUNT, 32'(case_knots));
    csr_expect(RECORD_COUNT, 32'(case_knots));

    // ENABLE cleared while running: the knot point in progress completes and
    // no new one starts. With sweeps overlapping the product, the next knot
    // point may already count as started, so one or two may finish.
    span = int'(last_beat_cycle[knots_out - 1] - last_beat_cycle[knots_out - 2]);
    queue_knots(0, 2);
    idle_by = core_cycle + 2 * span;
    do begin
      csr_read(STATUS, status);
    end while (!status[RUNNING] && core_cycle < idle_by);
    csr_write(CONTROL, 32'h0);

    // With ENABLE at 0 the tree may be rewritten at once, and the knot point
    // in progress keeps the one it started with, so its rows still match.
    csr_write(JOINTS, 32'd7);
    csr_write(PARENT_0 + 12'd11, 32'd15);
    csr_write(BASE_ACCEL_Z, 32'h0);
    csr_read(STATUS, status);
    if (!status[RUNNING] || status[CONFIG_LOCKED]) begin
      fail($sformatf("STATUS reads %h after the tree was rewritten with ENABLE at 0, expected RUNNING and no CONFIG_LOCKED",
                     status));
    end
    idle_by = core_cycle + 3 * span;
    do begin
      csr_read(STATUS, status);
    end while (status[RUNNING] && core_cycle < idle_by);
    if (status[RUNNING]) begin
      fail($sformatf("STATUS.RUNNING still 1 %0d cycles after ENABLE was cleared", 3 * span));
    end
    core_cycles(200);
    status_expect(RUNNING, 1'b0);
    csr_expect(KNOT_COUNT, 32'(knots_out));
    csr_expect(JOINTS, 32'd7);
    csr_expect(PARENT_0 + 12'd11, 32'd15);
    csr_expect(BASE_ACCEL_Z, 32'h0);
    if (out_expected.size() != 0 && out_expected.size() != 6 * case_joints) begin
      fail($sformatf("after ENABLE was cleared, %0d result beats are missing", out_expected.size()));
    end
    out_expected.delete();
    if (beats_out % (6 * case_joints) != 0) begin
      fail("a knot point stopped part-way after ENABLE was cleared");
    end
  endtask

  // JOINTS rewritten with ENABLE cleared while a record waits in the other
  // buffer: that record is dropped with RECORD_ERROR and never reaches the output
  task automatic hold_and_rejoint(input string held_case, input string next_case);
    int beats_per_knot;
    int knots_before = knots_out;

    load_case(held_case);
    if (case_knots < 2) begin
      return;
    end
    csr_write(CONTROL, CLEAR);
    configure_case();

    // record A runs as a knot point, record B is held in the other buffer
    beats_per_knot = 6 * case_joints;
    queue_knots(0, 1);
    for (int beat = 0; beat < beats_per_knot; beat++) begin
      in_queue.push_back({beat == beats_per_knot - 1, case_in[beats_per_knot + beat][127:0]});
    end
    wait (in_queue.size() == 0);
    core_cycles(8);
    csr_write(CONTROL, 32'h0);
    if (knots_out != knots_before) begin
      fail($sformatf("%s: record A ended before ENABLE was cleared, so record B was never held", held_case));
    end

    // new configuration, then one good record of it
    load_case(next_case);
    configure_case();
    wait_results(KNOT_TIMEOUT);
    if (knots_out != knots_before + 1) begin
      fail($sformatf("%s: %0d knot points ended for records A and B, expected 1", held_case, knots_out - knots_before));
    end
    status_expect(RECORD_ERROR, 1'b1);
    csr_write(CONTROL, ENABLE | CLEAR);
    status_expect(RECORD_ERROR, 1'b0);

    queue_knots(0, 1);
    wait_results(2 * KNOT_TIMEOUT);
    if (knots_out != knots_before + 2) begin
      fail($sformatf("%s: %0d knot points ended, expected 2", next_case, knots_out - knots_before));
    end
    status_expect(RECORD_ERROR, 1'b0);
  endtask

  task automatic test_joints_change();
    streams_lost();
    core_reset(CORE_RESET_CYCLES);
    streams_resume();
    in_valid_percent = 100;
    out_ready_percent = 100;
    hold_and_rejoint("joints7", "chain12");
    hold_and_rejoint("chain12", "joints7");
    csr_expect(KNOT_COUNT, 32'd4);
    csr_expect(RECORD_COUNT, 32'd6);
  endtask

  // one reset in stream traffic, then a record offered in the first cycle after it
  task automatic reset_in_traffic(input int core_length, input int cfg_length, input int after_beats,
                                  input bit aim_output = 1'b0);
    queue_knots(0, 2);
    wait (beats_out >= after_beats);

    // aim the core reset at a cycle in which a beat is offered
    if (aim_output) begin
      out_stall = 1'b1;
    end
    for (int waited = 0; waited < 2 * KNOT_TIMEOUT && core_length > 0; waited++) begin
      @(posedge core_clk);
      if (aim_output ? solver_out_valid : solver_in_valid && !solver_in_ready) begin
        break;
      end
      if (!aim_output && in_queue.size() == 0) begin
        break;
      end
    end
    fork
      if (core_length > 0) begin
        core_reset(core_length);
      end
      if (cfg_length > 0) begin
        cfg_reset(cfg_length);
      end
      if (core_length > 0) begin
        @(negedge core_rst_n);
        core_cycles(2);
        streams_lost();
        @(posedge core_rst_n);
        streams_resume();
        out_stall = 1'b0;
        queue_knots(0, 1);
      end
    join
    if (core_length > 0) begin
      csr_expect(JOINTS, 32'd12);
      csr_expect(CONTROL, 32'h0);
      csr_expect(KNOT_COUNT, 32'h0);
      csr_expect(BASE_ACCEL_Z, GRAVITY);
      status_expect(CONFIG_LOCKED, 1'b0);
      configure_case();
      wait_results(2 * KNOT_TIMEOUT);
    end else begin
      wait_results(2 * KNOT_TIMEOUT);
    end
    csr_write(CONTROL, CLEAR);
    csr_write(CONTROL, ENABLE);
  endtask

  task automatic test_core_reset_traffic();
    load_case("chain12");
    if (case_knots == 0) begin
      return;
    end
    configure_case();
    in_valid_percent = 50;
    out_ready_percent = 70;
    reset_in_traffic(CORE_RESET_CYCLES, 0, 10);
    reset_in_traffic(CORE_RESET_CYCLES + 5, 0, 6 * case_joints + 2, 1'b1);
    reset_in_traffic(CORE_RESET_CYCLES + 1, 0, 3, 1'b1);
    reset_in_traffic(CORE_RESET_CYCLES, 0, 40);
  endtask

  task automatic test_cfg_reset_traffic();
    bit finished = 1'b0;
    logic [31:0] data;
    bit done;
    load_case("chain12");
    if (case_knots == 0) begin
      return;
    end
    configure_case();
    in_valid_percent = 70;
    out_ready_percent = 70;
    fork
      begin
        queue_knots(0, case_knots);
        wait_results(KNOT_TIMEOUT * case_knots);
        finished = 1'b1;
      end
      begin
        while (!finished) begin
          fork
            csr_access(1'b0, KNOT_COUNT, '0, data, done);
            begin
              cfg_cycles($urandom_range(0, 8));
              cfg_reset(CFG_RESET_CYCLES);
            end
          join
          csr_expect(ID, ID_VALUE);
          cfg_cycles($urandom_range(0, 20));
        end
      end
    join
    csr_expect(KNOT_COUNT, 32'(case_knots));
  endtask

  // resets at minimum length from a random point of traffic
  task automatic test_reset_random_start();
    load_case("chain12");
    if (case_knots == 0) begin
      return;
    end
    configure_case();
    for (int trial = 0; trial < 4; trial++) begin
      in_valid_percent = $urandom_range(30, 100);
      out_ready_percent = $urandom_range(30, 100);
      reset_in_traffic(trial == 1 ? 0 : CORE_RESET_CYCLES, trial == 0 ? 0 : CFG_RESET_CYCLES,
                       $urandom_range(0, 12 * case_joints));
    end
  endtask

  // Register map of the interface description. The writable mask holds the
  // bits that store what is written, and locked registers take writes only
  // while ENABLE is 0.
  typedef struct {
    logic [11:0] address;
    string       name;
    logic [31:0] reset;
    logic [31:0] writable;
    bit          locked;
  } register_entry;

  localparam int REGISTER_COUNT = 21;

  register_entry register_map [REGISTER_COUNT];

  initial begin
    register_map[0] = '{ID, "ID", ID_VALUE, 32'h0, 1'b0};
    register_map[1] = '{CONTROL, "CONTROL", 32'h0, 32'h1, 1'b0};
    register_map[2] = '{STATUS, "STATUS", 32'h0, 32'h0, 1'b0};
    register_map[3] = '{JOINTS, "JOINTS", 32'd12, 32'hF, 1'b1};
    register_map[4] = '{KNOT_COUNT, "KNOT_COUNT", 32'h0, 32'h0, 1'b0};
    register_map[5] = '{RECORD_COUNT, "RECORD_COUNT", 32'h0, 32'h0, 1'b0};
    register_map[6] = '{BASE_ACCEL_X, "BASE_ACCEL_X", 32'h0, 32'hFFFFFFFF, 1'b1};
    register_map[7] = '{BASE_ACCEL_Y, "BASE_ACCEL_Y", 32'h0, 32'hFFFFFFFF, 1'b1};
    register_map[8] = '{BASE_ACCEL_Z, "BASE_ACCEL_Z", GRAVITY, 32'hFFFFFFFF, 1'b1};
    for (int link = 0; link < 12; link++) begin
      register_map[9 + link] = '{PARENT_0 + 12'(link), $sformatf("PARENT_%0d", link),
                                 link == 0 ? 32'd15 : 32'(link - 1), 32'hF, 1'b1};
    end
  end

  function automatic int register_index(input logic [11:0] address);
    foreach (register_map[index]) begin
      if (register_map[index].address == address) begin
        return index;
      end
    end
    return -1;
  endfunction

  task automatic expect_reset_values();
    foreach (register_map[index]) begin
      csr_expect(register_map[index].address, register_map[index].reset);
    end
  endtask

  task automatic write_chain();
    csr_write(JOINTS, 32'd12);
    for (int link = 0; link < 12; link++) begin
      csr_write(PARENT_0 + 12'(link), link == 0 ? 32'd15 : 32'(link - 1));
    end
  endtask

  task automatic expect_legality(input string what, input bit legal);
    logic [31:0] control;
    logic [31:0] status;
    csr_write(CONTROL, ENABLE);
    csr_read(CONTROL, control);
    csr_read(STATUS, status);
    if (control[0] !== legal || status[TREE_ERROR] !== !legal) begin
      fail($sformatf("%s: ENABLE %b TREE_ERROR %b after enabling, expected %b %b",
                     what, control[0], status[TREE_ERROR], legal, !legal));
    end
    csr_write(CONTROL, CLEAR);
    status_expect(TREE_ERROR, 1'b0);
  endtask

  // One register of the map: reset value, then a write of each pattern. RW
  // bits read back, RO bits and reserved bits keep their values, and no
  // write to a listed address sets a STATUS bit. The reset value is
  // written back at the end.
  task automatic walk_register(input int index);
    register_entry entry = register_map[index];
    logic [31:0] patterns [] = '{32'hFFFFFFFF, 32'h00000000, 32'hA5A5A5A5, 32'h5A5A5A5A};
    logic [31:0] expected;
    logic [31:0] data;

    csr_read(entry.address, data);
    if (data !== entry.reset) begin
      fail($sformatf("%s reads %h after reset, the map gives %h", entry.name, data, entry.reset));
    end
    foreach (patterns[pattern]) begin
      expected = (patterns[pattern] & entry.writable) | (entry.reset & ~entry.writable);
      csr_write(entry.address, patterns[pattern]);
      csr_read(entry.address, data);
      if (data !== expected) begin
        fail($sformatf("%s reads %h after a write of %h, expected %h", entry.name, data, patterns[pattern], expected));
      end
      csr_read(STATUS, data);
      if (data !== 32'h0) begin
        fail($sformatf("STATUS reads %h after a write of %h to %s", data, patterns[pattern], entry.name));
        csr_write(CONTROL, CLEAR);
      end
    end
    csr_write(entry.address, entry.reset);
    csr_expect(entry.address, entry.reset);
  endtask

  // Every address is read once while each writable register holds a value
  // of its own, so that an alias of a listed register reads nonzero.
  task automatic sweep_addresses();
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] value [REGISTER_COUNT];
    bit address_error = 1'b0;
    int mismatches = 0;

    foreach (register_map[index]) begin
      value[index] = register_map[index].reset;
      if (register_map[index].locked) begin
        value[index] = (32'h9E3779B9 * 32'(index + 1)) & register_map[index].writable;
        csr_write(register_map[index].address, value[index]);
      end
    end

    for (int address = 0; address < 4096; address++) begin
      int index = register_index(12'(address));
      expected = 32'h0;
      if (index >= 0) begin
        expected = value[index];
        if (register_map[index].address == STATUS) begin
          expected = 32'(address_error) << ADDRESS_ERROR;
        end
      end
      csr_read(12'(address), data);
      address_error |= index < 0;
      if (data !== expected) begin
        mismatches++;
        fail($sformatf("address %h reads %h, expected %h", address, data, expected));
      end
    end
    status_expect(ADDRESS_ERROR, 1'b1);
    csr_write(CONTROL, CLEAR);
    $display("address sweep: 4096 addresses read, %0d mismatches", mismatches);

    foreach (register_map[index]) begin
      csr_write(register_map[index].address, register_map[index].reset);
    end
  endtask

  // register port, unit idle
  task automatic test_registers_idle();
    logic [11:0] unlisted [] = '{12'h006, 12'h007, 12'h00B, 12'h00C, 12'h00D, 12'h00E, 12'h00F,
                                 12'h01C, 12'h01D, 12'h01E, 12'h01F, 12'h020, 12'h030, 12'h040,
                                 12'h080, 12'h100, 12'h110, 12'h200, 12'h400, 12'h800, 12'h801,
                                 12'h811, 12'hF10, 12'hFFF};
    logic [31:0] data;

    // reset values and access of every register
    foreach (register_map[index]) begin
      walk_register(index);
    end
    expect_reset_values();

    // CLEAR is a pulse: it reads 0 and every CONTROL write also writes ENABLE
    csr_write(CONTROL, ENABLE);
    csr_write(CONTROL, CLEAR);
    csr_expect(CONTROL, 32'h0);

    // unlisted addresses read zero, ignore writes, set ADDRESS_ERROR
    foreach (unlisted[index]) begin
      csr_expect(unlisted[index], 32'h0);
      status_expect(ADDRESS_ERROR, 1'b1);
      csr_write(CONTROL, CLEAR);
      status_expect(ADDRESS_ERROR, 1'b0);
      csr_write(unlisted[index], 32'hFFFFFFFF);
      csr_read(STATUS, data);
      if (data !== 32'h1 << ADDRESS_ERROR) begin
        fail($sformatf("STATUS reads %h after a write to unlisted address %h", data, unlisted[index]));
      end
      csr_write(CONTROL, CLEAR);
    end
    expect_reset_values();
    sweep_addresses();
    expect_reset_values();

    // parent-table legality
    write_chain();
    expect_legality("12-joint chain", 1'b1);
    csr_write(JOINTS, 32'd0);
    expect_legality("no joints", 1'b0);
    csr_write(CONTROL, ENABLE | CLEAR);
    csr_expect(CONTROL, 32'h0);
    status_expect(TREE_ERROR, 1'b1);
    csr_write(CONTROL, CLEAR);
    csr_write(JOINTS, 32'd13);
    expect_legality("13 joints", 1'b0);
    csr_write(JOINTS, 32'd15);
    expect_legality("15 joints", 1'b0);
    csr_write(JOINTS, 32'd1);
    expect_legality("one joint", 1'b1);
    csr_write(PARENT_0, 32'd0);
    expect_legality("one joint, PARENT_0 not the base", 1'b0);
    csr_write(PARENT_0, 32'd15);
    csr_write(JOINTS, 32'd12);
    csr_write(PARENT_0 + 12'd3, 32'd3);
    expect_legality("PARENT_3 = 3", 1'b0);
    csr_write(PARENT_0 + 12'd3, 32'd5);
    expect_legality("PARENT_3 = 5", 1'b0);
    csr_write(PARENT_0 + 12'd3, 32'd0);
    csr_write(PARENT_0 + 12'd11, 32'd11);
    expect_legality("PARENT_11 = 11", 1'b0);
    csr_write(PARENT_0 + 12'd11, 32'd15);
    expect_legality("second root at link 11", 1'b1);
    csr_write(JOINTS, 32'd4);
    csr_write(PARENT_0 + 12'd7, 32'd9);
    expect_legality("bad entry above N", 1'b1);
    csr_write(PARENT_0 + 12'd3, 32'd4);
    expect_legality("PARENT_3 = 4 with N = 4", 1'b0);
    write_chain();

    // configuration is locked while enabled
    csr_write(CONTROL, ENABLE);
    status_expect(CONFIG_LOCKED, 1'b0);
    foreach (register_map[index]) begin
      if (register_map[index].locked) begin
        csr_write(register_map[index].address, ~register_map[index].reset);
        csr_expect(register_map[index].address, register_map[index].reset);
        status_expect(CONFIG_LOCKED, 1'b1);
        csr_write(CONTROL, ENABLE | CLEAR);
        csr_expect(CONTROL, ENABLE);
        status_expect(CONFIG_LOCKED, 1'b0);
      end
    end

    // the flag outlives ENABLE, and writes are taken again
    csr_write(JOINTS, 32'd3);
    csr_write(CONTROL, 32'h0);
    status_expect(CONFIG_LOCKED, 1'b1);
    csr_write(JOINTS, 32'd7);
    csr_expect(JOINTS, 32'd7);
    csr_write(CONTROL, CLEAR);
    csr_expect(STATUS, 32'h0);
  endtask

  // core reset in each cycle of a transfer: a read acknowledged across it
  // keeps its data, and a write is done either before the reset or after it
  task automatic test_core_reset_in_transfer(input bit write);
    logic [31:0] data;
    bit done;
    for (int offset = 0; offset < 48; offset++) begin
      csr_write(BASE_ACCEL_Z, 32'h12345678);
      fork
        csr_access(write, BASE_ACCEL_Z, 32'h00ABCDEF, data, done);
        begin
          @(posedge cfg_clk);
          core_cycles(offset);
          core_reset(CORE_RESET_CYCLES);
        end
      join
      if (!done) begin
        fail($sformatf("access with a core reset %0d cycles in not completed", offset));
      end else if (!write && data !== 32'h12345678 && data !== GRAVITY) begin
        fail($sformatf("read with a core reset %0d cycles in returned %h", offset, data));
      end
      csr_read(BASE_ACCEL_Z, data);
      if (data !== GRAVITY && !(write && data === 32'h00ABCDEF)) begin
        fail($sformatf("BASE_ACCEL_Z reads %h after a core reset %0d cycles into a transfer", data, offset));
      end
    end
  endtask

  // an access offered while the core is in reset waits, then sees reset values
  task automatic test_access_during_core_reset();
    logic [31:0] data;
    bit done;
    csr_write(JOINTS, 32'd5);
    fork
      begin
        core_cycles(1);
        core_reset(CORE_RESET_CYCLES + 8);
      end
      begin
        #(core_period_ns * 3);
        csr_access(1'b0, JOINTS, '0, data, done);
      end
    join
    if (!done || data !== 32'd12) begin
      fail($sformatf("read of JOINTS offered during core reset: done %b data %h, expected 12", done, data));
    end
    fork
      begin
        core_cycles(1);
        core_reset(CORE_RESET_CYCLES + 8);
      end
      begin
        #(core_period_ns * 3);
        csr_write(JOINTS, 32'd6);
      end
    join
    csr_expect(JOINTS, 32'd6);
  endtask

  // cfg reset in each cycle of a transfer, then an access in the first cycle after it
  task automatic test_cfg_reset_in_transfer(input bit write);
    logic [31:0] data;
    bit done;
    for (int offset = 0; offset < 10; offset++) begin
      csr_write(BASE_ACCEL_Y, 32'h0000AAAA);
      fork
        csr_access(write, BASE_ACCEL_Y, 32'h00005555, data, done);
        begin
          @(posedge cfg_clk);
          cfg_cycles(offset);
          cfg_reset(CFG_RESET_CYCLES);
        end
      join
      if (done && !write && data !== 32'h0000AAAA) begin
        fail($sformatf("read completed around a cfg reset returned %h", data));
      end
      if (cfg_rst_n !== 1'b1) begin
        @(posedge cfg_rst_n);
      end
      csr_read(BASE_ACCEL_Y, data);
      if (data !== 32'h0000AAAA && !(write && data === 32'h00005555)) begin
        fail($sformatf("BASE_ACCEL_Y reads %h after a cfg reset %0d cycles into a transfer", data, offset));
      end
    end
  endtask

  // a request raised and dropped inside a cfg reset is not seen
  task automatic test_request_during_cfg_reset();
    csr_write(BASE_ACCEL_Y, 32'h0000AAAA);
    fork
      cfg_reset(CFG_RESET_CYCLES + 4);
      begin
        @(negedge cfg_rst_n);
        @(posedge cfg_clk);
        csr_req <= 1'b1;
        csr_we <= 1'b1;
        csr_addr <= BASE_ACCEL_Y;
        csr_wdata <= 32'h00005555;
        cfg_cycles(CFG_RESET_CYCLES + 1);
        csr_req <= 1'b0;
      end
    join
    cfg_cycles(1);
    if (csr_ack) begin
      fail("csr_ack high after a request inside a cfg reset");
    end
    csr_expect(BASE_ACCEL_Y, 32'h0000AAAA);

    // The core still holds that read when the cfg side is reset, so the
    // first write after the reset must leave csr_rdata alone.
    cfg_reset(CFG_RESET_CYCLES);
    cfg_cycles(2);
    csr_write(BASE_ACCEL_X, 32'h00001111);
    csr_expect(BASE_ACCEL_X, 32'h00001111);
  endtask

  // resets at their minimum length, alone and together
  task automatic test_reset_combinations();
    for (int order = 0; order < 6; order++) begin
      core_cycles($urandom_range(1, 40));
      case (order)
        0: core_reset(CORE_RESET_CYCLES);
        1: cfg_reset(CFG_RESET_CYCLES);
        2: fork
             core_reset(CORE_RESET_CYCLES);
             cfg_reset(CFG_RESET_CYCLES);
           join
        3: fork
             core_reset(CORE_RESET_CYCLES);
             begin
               core_cycles(3);
               cfg_reset(CFG_RESET_CYCLES);
             end
           join
        4: fork
             cfg_reset(CFG_RESET_CYCLES);
             begin
               cfg_cycles(2);
               core_reset(CORE_RESET_CYCLES);
             end
           join
        default: fork
             cfg_reset(CFG_RESET_CYCLES);
             begin
               core_cycles(2);
               core_reset(CORE_RESET_CYCLES);
             end
           join
      endcase
      if (order != 1) begin
        expect_reset_values();
      end
      csr_write(BASE_ACCEL_X, 32'(order));
    end
  endtask

  // reset release with scan_mode high and low

  // core_clk edges from the release of core_rst_n to the edge at which an
  // input beat is taken, with the beat offered and a write of ENABLE
  // waiting at the register port during the reset. The request is let cross
  // for two cfg_clk cycles before the release, so that everything after the
  // release happens on core_clk alone.
  task automatic beat_after_core_reset(output int edges);
    int taken_before;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    in_valid_percent = 100;
    in_queue.push_back({1'b0, 128'h0});
    fork
      csr_write(CONTROL, ENABLE);
      begin
        core_cycles(CORE_RESET_CYCLES);
        wait (csr_req);
        cfg_cycles(2);
        @(negedge core_clk);
        taken_before = beats_taken;
        core_rst_n = 1'b1;
        edges = 0;
        while (beats_taken == taken_before && edges < 32) begin
          @(negedge core_clk);
          edges++;
        end
        if (beats_taken == taken_before) begin
          fail($sformatf("input beat not taken within 32 cycles of a core reset (scan_mode %b)", scan_mode));
        end
      end
    join
  endtask

  // cfg_clk edges from the release of cfg_rst_n until csr_ack is high for a
  // read of ID raised during the reset
  task automatic ack_after_cfg_reset(output int edges);
    csr_expect(ID, ID_VALUE);
    @(posedge cfg_clk);
    #(CFG_PERIOD_NS / 4.0);
    cfg_rst_n = 1'b0;
    @(posedge cfg_clk);
    csr_req <= 1'b1;
    csr_we <= 1'b0;
    csr_addr <= ID;
    cfg_cycles(CFG_RESET_CYCLES);
    if (csr_rdata !== '0) begin
      fail($sformatf("csr_rdata %h during a cfg reset, expected zero (scan_mode %b)", csr_rdata, scan_mode));
    end

    #(CFG_PERIOD_NS / 4.0);
    cfg_rst_n = 1'b1;
    edges = 0;
    do begin
      @(posedge cfg_clk);
      edges++;
    end while (!csr_ack && edges < CSR_TIMEOUT);
    if (!csr_ack) begin
      fail($sformatf("no csr_ack for a request held across a cfg reset (scan_mode %b)", scan_mode));
    end else if (csr_rdata !== ID_VALUE) begin
      fail($sformatf("ID reads %h after a cfg reset (scan_mode %b)", csr_rdata, scan_mode));
    end
    csr_req <= 1'b0;
    do begin
      @(posedge cfg_clk);
    end while (csr_ack);
  endtask

  // Change scan_mode only while both resets are high and settled, so that no
  // synchronizer output glitches.
  task automatic test_scan_reset();
    int beat_func;
    int beat_scan;
    int ack_func;
    int ack_scan;

    // release timing in func mode
    beat_after_core_reset(beat_func);
    ack_after_cfg_reset(ack_func);
    scan_mode = 1'b1;

    // core reset in scan mode
    beat_after_core_reset(beat_scan);
    csr_write(CONTROL, 32'h0);
    csr_write(JOINTS, 32'd5);
    csr_write(BASE_ACCEL_X, 32'h00010000);
    csr_write(PARENT_0 + 12'd4, 32'd1);
    core_reset(CORE_RESET_CYCLES);
    expect_reset_values();
    test_access_during_core_reset();

    // cfg reset in scan mode
    ack_after_cfg_reset(ack_scan);
    test_request_during_cfg_reset();

    $display("input beat taken at core_clk edge %0d after core_rst_n rises with scan_mode low, %0d with it high",
             beat_func, beat_scan);
    $display("csr_ack high %0d cfg_clk edges after cfg_rst_n rises with scan_mode low, %0d with it high",
             ack_func, ack_scan);
    if (beat_scan != beat_func - 2) begin
      fail($sformatf("input beat taken at edge %0d after a core reset in scan mode and %0d in func mode, expected 2 fewer",
                     beat_scan, beat_func));
    end
    if (ack_scan != ack_func - 2) begin
      fail($sformatf("csr_ack high %0d edges after a cfg reset in scan mode and %0d in func mode, expected 2 fewer",
                     ack_scan, ack_func));
    end

    // traffic and resets in scan mode
    run_case("joints1");
    reset_in_traffic(CORE_RESET_CYCLES, 0, 0, 1'b1);
    reset_in_traffic(CORE_RESET_CYCLES, CFG_RESET_CYCLES, 2);
  endtask

  // main
  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    // The reset_min run starts from the power-up state with both resets at
    // their minimum length, the others with a longer first reset.
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    if (test_name == "reset_min") begin
      fork
        begin
          #(core_period_ns * CORE_RESET_CYCLES);
          core_rst_n = 1'b1;
        end
        begin
          #(CFG_PERIOD_NS * CFG_RESET_CYCLES);
          cfg_rst_n = 1'b1;
        end
      join
      expect_reset_values();
    end else begin
      #(CFG_PERIOD_NS * (CFG_RESET_CYCLES + 1));
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    end
    cfg_cycles(2);

    case (test_name)
      "registers": begin
        test_registers_idle();
        test_registers_running();
        test_joints_change();
      end
      "core_reset": begin
        test_access_during_core_reset();
        test_core_reset_traffic();
      end
      "cfg_reset": begin
        test_cfg_reset_in_transfer(1'b1);
        test_cfg_reset_in_transfer(1'b0);
        test_request_during_cfg_reset();
        test_cfg_reset_traffic();
      end
      "reset_min": begin
        test_reset_combinations();
        test_core_reset_in_transfer(1'b0);
        test_core_reset_in_transfer(1'b1);
        test_reset_random_start();
      end
      "scan_reset": begin
        test_scan_reset();
      end
      default: begin
        run_named_case(test_name);
      end
    endcase

    core_cycles(20);
    if (test_name == "core_reset" && (resets_with_input_offered == 0 || resets_with_output_offered == 0)) begin
      fail($sformatf("core resets fell with an input beat offered %0d times and an output beat %0d times",
                     resets_with_input_offered, resets_with_output_offered));
    end
    $display("core resets with an input beat offered: %0d, with an output beat offered: %0d",
             resets_with_input_offered, resets_with_output_offered);
    $display("%s: %0d input beats, %0d output beats, %0d knot points, longest output stall %0d cycles, %0d errors",
             test_name, beats_taken, beats_out, knots_out, longest_stall, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog: %s did not finish", test_name);
    $finish;
  end

endmodule
