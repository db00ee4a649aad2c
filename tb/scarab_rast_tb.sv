`timescale 1ns/1ps

module scarab_rast_tb import bench_pkg::*; ();

  localparam real REG_PERIOD_NS = 20.0;
  localparam real RESET_MIN_NS = 100.0;

  // a filled 1,200-pixel span gives each slice 300 pixels, LANES of them a cycle; 1% covers
  // the timing of the marker fill
  localparam real SPAN_TARGET = 1200.0 / real'(4 * raster_pkg::LANES);

  real period_ns;
  real skew_ns;
  real reg_skew_ns;
  real check_skew_ns;
  real reg_check_skew_ns;
  real reg_phase_ns;

  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  longint cycle;

  logic        prim_valid;
  logic        prim_ready;
  logic [63:0] prim_data;
  logic        mem_rd_req_valid;
  logic        mem_rd_req_ready;
  logic [23:0] mem_rd_req_addr;
  logic        mem_rd_data_valid;
  logic        mem_rd_data_ready;
  logic [63:0] mem_rd_data;
  logic        mem_wr_valid;
  logic        mem_wr_ready;
  logic [23:0] mem_wr_addr;
  logic [63:0] mem_wr_data;
  logic        reg_req;
  logic        reg_ack;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;
  logic        accept_blocked;
  logic        test_mode;
  logic        scan_en;
  logic        master_clk;
  logic        crossing_clk;
  logic        master_req;
  logic        master_write;
  logic [7:0]  master_addr;
  logic [31:0] master_wdata;
  logic        test_req;
  logic        test_write;
  logic [7:0]  test_addr;
  logic [31:0] test_wdata;

  string test_name;
  string case_path;
  longint unsigned run_seed;
  longint unsigned case_seed;
  logic [63:0] random_state;
  int case_file;
  int line_number;
  int errors;
  longint watchdog_ns;

  bit enable_state;
  bit flushed;
  longint reads_at_reset;
  longint writes_at_reset;
  logic [23:0] frame_base;
  real core_release_ns;
  real core_assert_ns;

  bit expected_set [logic [23:0]];
  logic [23:0] free_start [$];
  int free_count [$];
  longint compared_words;

  string measure_label [$];
  longint measure_cycles [$];
  longint measure_spans [$];

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 6.451;
    end
    skew_ns = period_ns * 0.25;
    check_skew_ns = period_ns * 0.5;
    clk = 0;
    forever begin
      #(period_ns / 2.0);
      if (!test_mode) begin
        clk = ~clk;
      end
    end
  end

  initial begin
    longint unsigned seed;
    logic [63:0] state;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state = seed_state(seed, 9);
    reg_phase_ns = 1.0 + real'(random_below(state, 1700)) / 100.0;
    reg_skew_ns = REG_PERIOD_NS * 0.25;
    reg_check_skew_ns = REG_PERIOD_NS * 0.5;
    reg_clk = 0;
    #(reg_phase_ns);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = test_mode ? 1'b0 : ~reg_clk;
    end
  end

  // in test mode reg_clk stands still and the register port is driven on clk edges
  assign master_clk = test_mode ? 1'b0 : reg_clk;
  assign crossing_clk = test_mode ? 1'b0 : clk;
  assign reg_req = test_mode ? test_req : master_req;
  assign reg_write = test_mode ? test_write : master_write;
  assign reg_addr = test_mode ? test_addr : master_addr;
  assign reg_wdata = test_mode ? test_wdata : master_wdata;

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle++;
    end
  end

  scarab_rast dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .prim_valid        (prim_valid),
    .prim_ready        (prim_ready),
    .prim_data         (prim_data),
    .mem_rd_req_valid  (mem_rd_req_valid),
    .mem_rd_req_ready  (mem_rd_req_ready),
    .mem_rd_req_addr   (mem_rd_req_addr),
    .mem_rd_data_valid (mem_rd_data_valid),
    .mem_rd_data_ready (mem_rd_data_ready),
    .mem_rd_data       (mem_rd_data),
    .mem_wr_valid      (mem_wr_valid),
    .mem_wr_ready      (mem_wr_ready),
    .mem_wr_addr       (mem_wr_addr),
    .mem_wr_data       (mem_wr_data),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_ack           (reg_ack),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (16'b0),
    .scan_out          (scan_out)
  );

  memory_model u_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .skew_ns       (skew_ns),
    .cycle         (cycle),
    .rd_req_valid  (mem_rd_req_valid),
    .rd_req_ready  (mem_rd_req_ready),
    .rd_req_addr   (mem_rd_req_addr),
    .rd_data_valid (mem_rd_data_valid),
    .rd_data_ready (mem_rd_data_ready),
    .rd_data       (mem_rd_data),
    .wr_valid      (mem_wr_valid),
    .wr_ready      (mem_wr_ready),
    .wr_addr       (mem_wr_addr),
    .wr_data       (mem_wr_data)
  );

  prim_source u_source (
    .clk     (clk),
    .rst_n   (rst_n),
    .skew_ns (skew_ns),
    .cycle   (cycle),
    .valid   (prim_valid),
    .ready   (prim_ready),
    .data    (prim_data)
  );

  reg_master u_regs (
    .reg_clk    (master_clk),
    .reg_rst_n  (reg_rst_n),
    .skew_ns    (reg_skew_ns),
    .core_cycle (cycle),
    .req        (master_req),
    .ack        (reg_ack),
    .write      (master_write),
    .addr       (master_addr),
    .wdata      (master_wdata),
    .rdata      (reg_rdata)
  );

  port_checker u_checker (
    .clk               (clk),
    .test_mode         (test_mode),
    .rst_n             (rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .skew_ns           (check_skew_ns),
    .reg_skew_ns       (reg_check_skew_ns),
    .accept_blocked    (accept_blocked),
    .prim_valid        (prim_valid),
    .prim_ready        (prim_ready),
    .mem_rd_req_valid  (mem_rd_req_valid),
    .mem_rd_req_ready  (mem_rd_req_ready),
    .mem_rd_req_addr   (mem_rd_req_addr),
    .mem_rd_data_valid (mem_rd_data_valid),
    .mem_rd_data_ready (mem_rd_data_ready),
    .mem_wr_valid      (mem_wr_valid),
    .mem_wr_ready      (mem_wr_ready),
    .mem_wr_addr       (mem_wr_addr),
    .mem_wr_data       (mem_wr_data),
    .reg_req           (reg_req),
    .reg_ack           (reg_ack),
    .reg_write         (reg_write),
    .reg_rdata         (reg_rdata),
    .scan_out          (scan_out)
  );

  reset_release u_release (
    .clk               (clk),
    .test_mode         (test_mode),
    .rst_n             (rst_n),
    .skew_ns           (check_skew_ns),
    .mem_rd_data_ready (mem_rd_data_ready)
  );

  register_crossing u_crossing (
    .clk        (crossing_clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .skew_ns    (check_skew_ns),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .prim_valid (prim_valid),
    .prim_ready (prim_ready)
  );

  function automatic void report(string message);
    $display("ERROR %0t ps line %0d: %s", $time, line_number, message);
    errors++;
  endfunction

  function automatic int total_errors();
    return errors + u_memory.errors + u_source.errors + u_regs.errors + u_checker.errors + u_release.errors + u_crossing.errors;
  endfunction

  task automatic finish_run();
    int total;
    if (test_mode) begin
      $display("test mode: %0d clk edges, %0d output changes, %0d reads, %0d reads timed in capture after a load", test_edges, test_output_changes, test_reads, test_timed_reads);
    end else begin
      u_crossing.summary();
    end
    total = total_errors();
    $display("FIGURE cycles %0d", cycle);
    $display("compared %0d words, %0d memory reads, %0d memory writes, %0d reads dropped by resets", compared_words, u_memory.reads, u_memory.writes, u_memory.dropped_reads);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    watchdog_ns = 2_000_000;
    forever begin
      #1000;
      if ($realtime > real'(watchdog_ns)) begin
        report($sformatf("watchdog: run still going after %0d ns", watchdog_ns));
        finish_run();
      end
    end
  end

  // clock and reset helpers
  task automatic clk_ticks(int count);
    repeat (count) begin
      @(posedge clk);
    end
    #(skew_ns);
  endtask

  task automatic random_phase(real span_ns);
    #(real'(random_below(random_state, 1000)) * span_ns / 1000.0);
  endtask

  task automatic core_reset_begin();
    rst_n = 0;
    core_assert_ns = $realtime;
    accept_blocked = 1;
  endtask

  task automatic core_reset_end();
    rst_n = 1;
    core_release_ns = $realtime;
    enable_state = 0;
    frame_base = '0;
    reads_at_reset = u_memory.reads;
    writes_at_reset = u_memory.writes;
  endtask

  task automatic core_reset(real length_ns);
    core_reset_begin();
    #(length_ns);
    core_reset_end();
  endtask

  task automatic reg_reset(real length_ns);
    reg_rst_n = 0;
    #(length_ns);
    reg_rst_n = 1;
  endtask

  task automatic both_resets(real length_ns);
    reg_rst_n = 0;
    core_reset_begin();
    #(length_ns);
    reg_rst_n = 1;
    core_reset_end();
  endtask

  // register access helpers
  task automatic write_register(logic [7:0] addr, logic [31:0] value);
    if (addr == REG_CONTROL && value[0]) begin
      accept_blocked = 0;
    end
    u_regs.write_register(addr, value);
    if (!u_regs.done) begin
      report($sformatf("write of %02h abandoned", addr));
    end
    if (addr == REG_CONTROL) begin
      enable_state = value[0];
      accept_blocked = !value[0];
    end
    if (addr == REG_FRAME_BASE) begin
      frame_base = value[23:0];
    end
  endtask

  task automatic read_register(logic [7:0] addr, output logic [31:0] value);
    u_regs.read_register(addr, value);
    if (!u_regs.done) begin
      report($sformatf("read of %02h abandoned", addr));
    end
  endtask

  task automatic expect_register(logic [7:0] addr, logic [31:0] mask, logic [31:0] value);
    logic [31:0] got;
    read_register(addr, got);
    if ((got & mask) != (value & mask)) begin
      report($sformatf("register %02h reads %08h, expected %08h under mask %08h", addr, got, value, mask));
    end
  endtask

  task automatic poll_status(logic [31:0] mask, logic [31:0] value);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      read_register(REG_STATUS, status);
      if ((status & mask) == value) begin
        break;
      end
      polls++;
      if (polls > watchdog_ns / 100) begin
        report($sformatf("STATUS stays %08h, waiting for %08h under mask %08h", status, value, mask));
        break;
      end
    end
  endtask

  task automatic wait_source_empty();
    int waited;
    waited = 0;
    while (u_source.pending() > 0) begin
      clk_ticks(1);
      waited++;
      if (waited > 2_000_000) begin
        report("primitive beats never accepted");
        break;
      end
    end
  endtask

  task automatic wait_idle();
    wait_source_empty();
    poll_status(STATUS_BUSY, 32'h0);
  endtask

  task automatic drain();
    wait_source_empty();
    write_register(REG_CONTROL, {30'b0, 1'b1, enable_state});
    poll_status(STATUS_BUSY | STATUS_FLUSH, 32'h0);
  endtask

  // frame buffer comparison
  function automatic bit in_free(logic [23:0] addr);
    for (int i = 0; i < free_start.size(); i++) begin
      if (24'(addr - free_start[i]) < 24'(free_count[i])) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // each blend whose coverage is not exact may move a channel by up to 3: 2 LSB of coverage
  // error change the weight by at most 3 (2, plus 1 where a + (a >> 7) steps at 128), which moves
  // a channel by at most 3 * 255 / 256 and the rounding; the model widens the tolerance of a
  // pixel only where several inexact blends stack on it
  function automatic bit word_matches(logic [63:0] got, logic [63:0] expected, int tolerance_even, int tolerance_odd);
    for (int half = 0; half < 2; half++) begin
      for (int c = 0; c < 4; c++) begin
        int got_channel;
        int expected_channel;
        int difference;
        got_channel = int'(got[32 * half + 8 * c +: 8]);
        expected_channel = int'(expected[32 * half + 8 * c +: 8]);
        difference = got_channel > expected_channel ? got_channel - expected_channel : expected_channel - got_channel;
        if (difference > (half == 0 ? tolerance_even : tolerance_odd)) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  int shown_mismatches;
  int show_limit;

  task automatic compare_word(string label, logic [23:0] addr, logic [63:0] expected, int tolerance_even, int tolerance_odd);
    logic [63:0] got;
    got = u_memory.peek(addr);
    compared_words++;
    if (!word_matches(got, expected, tolerance_even, tolerance_odd)) begin
      errors++;
      if (shown_mismatches < show_limit) begin
        $display("ERROR %s: word %06h is %016h, expected %016h (tolerance %0d %0d)", label, addr, got, expected, tolerance_even, tolerance_odd);
      end
      shown_mismatches++;
    end
  endtask

  task automatic sweep_untouched();
    logic [23:0] addr;
    int checked;
    checked = 0;
    if (u_memory.words.first(addr)) begin
      do begin
        // the expected words cover every line that may hold a drawn pixel, and only such lines are written back
        if (!expected_set.exists(addr) && !in_free(addr)) begin
          checked++;
          errors++;
          if (shown_mismatches < show_limit) begin
            $display("ERROR word %06h, on no line with a drawn pixel, was written with %016h (before %016h)", addr, u_memory.words[addr], init_word(case_seed, addr));
          end
          shown_mismatches++;
        end
      end while (u_memory.words.next(addr));
    end
    $display("%0d words written outside the lines with drawn pixels", checked);
  endtask

  task automatic check_counters(longint prim_low, longint prim_high, longint pixel_low, longint pixel_high, longint miss_low, longint miss_high);
    logic [31:0] prim_count;
    logic [31:0] pixel_count;
    logic [31:0] miss_count;
    read_register(REG_PRIM_COUNT, prim_count);
    read_register(REG_PIXEL_COUNT, pixel_count);
    read_register(REG_MISS_COUNT, miss_count);
    $display("counters at cycle %0d: primitives %0d, pixels %0d, misses %0d", cycle, prim_count, pixel_count, miss_count);
    if (prim_count < prim_low || prim_count > prim_high) begin
      report($sformatf("PRIM_COUNT %0d outside %0d..%0d", prim_count, prim_low, prim_high));
    end
    if (pixel_count < pixel_low || pixel_count > pixel_high) begin
      report($sformatf("PIXEL_COUNT %0d outside %0d..%0d", pixel_count, pixel_low, pixel_high));
    end
    if (miss_count < miss_low || miss_count > miss_high) begin
      report($sformatf("MISS_COUNT %0d outside %0d..%0d", miss_count, miss_low, miss_high));
    end

    // every fill reads its line's four words, and every filled line holds a drawn pixel, so
    // after a flush each fill has been written back exactly once
    if (u_memory.reads - reads_at_reset != 4 * longint'(miss_count)) begin
      report($sformatf("%0d words read since reset for %0d fills", u_memory.reads - reads_at_reset, miss_count));
    end
    if (flushed && u_memory.writes - writes_at_reset != 4 * longint'(miss_count)) begin
      report($sformatf("%0d words written since reset for %0d fills, after a flush", u_memory.writes - writes_at_reset, miss_count));
    end
  endtask

  // test mode, where the bench gives every clk edge and compares the outputs across it
  localparam real TEST_PERIOD_NS = 8.0;
  localparam int TEST_ACCESS_EDGES = 64;
  localparam int TEST_CAPTURE_EDGES = 64;

  int test_edges;
  int test_output_changes;
  int test_reads;
  int test_timed_reads;
  int test_reference_edges;
  bit test_requests;
  bit test_capture_phase;
  bit test_request_timed;
  bit test_last_in_capture;
  bit test_scan_en_next;
  int test_request_edge;

  function automatic logic [148:0] top_outputs();
    return {prim_ready, mem_rd_req_valid, mem_rd_req_addr, mem_rd_data_ready, mem_wr_valid, mem_wr_addr, mem_wr_data, reg_ack, reg_rdata};
  endfunction

  function automatic void expect_outputs_reset(string when);
    if ({prim_ready, mem_rd_req_valid, mem_rd_data_ready, mem_wr_valid, reg_ack, reg_rdata} !== '0) begin
      report($sformatf("outputs not at their reset values %s (prim_ready %b rd_req_valid %b rd_data_ready %b wr_valid %b ack %b rdata %08h)", when, prim_ready, mem_rd_req_valid, mem_rd_data_ready, mem_wr_valid, reg_ack, reg_rdata));
    end
  endfunction

  // back-to-back reads of ID; the time of each is counted in clk edges from its request
  task automatic test_request_step();
    if (!test_requests) begin
      return;
    end
    if (test_req && reg_ack) begin
      test_reads++;
      if (test_request_timed) begin
        test_timed_reads++;
        if (test_edges - test_request_edge != test_reference_edges) begin
          report($sformatf("read requested in capture after a load took %0d clk edges, where capture alone takes %0d", test_edges - test_request_edge, test_reference_edges));
        end
        if (reg_rdata != ID_VALUE) begin
          report($sformatf("read of ID in capture after a load returns %08h", reg_rdata));
        end
      end
      test_req = 0;
    end else if (!test_req && !reg_ack && test_requests) begin
      test_req = 1;
      test_write = 0;
      test_addr = REG_ID;
      test_request_edge = test_edges;
      test_request_timed = test_capture_phase && test_last_in_capture;
      test_last_in_capture = test_capture_phase;
    end
  endtask

  // a register of the top group may change only after an edge that clocks the group, and
  // every output but scan_out is driven by such a register
  task automatic test_edge(bit top_clocked, int index);
    logic [148:0] outputs_before;
    logic [148:0] outputs_after;
    outputs_before = top_outputs();
    clk = 1;
    test_edges++;
    #(TEST_PERIOD_NS / 4.0);
    outputs_after = top_outputs();
    if (outputs_after != outputs_before) begin
      test_output_changes++;
      if (!top_clocked) begin
        report($sformatf("outputs changed after edge E + %0d, which clocks no top group (before %h, after %h)", index, outputs_before, outputs_after));
      end
    end
    scan_en = test_scan_en_next;
    test_request_step();
    #(TEST_PERIOD_NS / 4.0);
    clk = 0;
    #(TEST_PERIOD_NS / 2.0);
  endtask

  // one access on clk edges, with reg_clk stopped
  task automatic test_access(bit is_write, logic [7:0] addr, logic [31:0] value, output logic [31:0] result, output int edges);
    int waited;
    test_req = 1;
    test_write = is_write;
    test_addr = addr;
    test_wdata = value;
    edges = 0;
    while (!reg_ack && edges < TEST_ACCESS_EDGES) begin
      test_edge(1, -1);
      edges++;
    end
    if (!reg_ack) begin
      report($sformatf("test mode: no acknowledge within %0d clk edges for %s of %02h", TEST_ACCESS_EDGES, is_write ? "write" : "read", addr));
    end
    result = reg_rdata;
    test_req = 0;
    waited = 0;
    while (reg_ack && waited < TEST_ACCESS_EDGES) begin
      test_edge(1, -1);
      waited++;
    end
    if (reg_ack) begin
      report("test mode: acknowledge stays high after the request fell");
    end
  endtask

  // both resets with clk stopped act at once, and the core leaves reset without its synchronizer
  task automatic test_resets(real length_ns);
    reg_rst_n = 0;
    core_reset_begin();
    #(length_ns);
    reg_rst_n = 1;
    core_reset_end();
    #1.0;
    expect_outputs_reset("after both resets rose in test mode, before any clk edge");
    #10.0;
  endtask

  // capture alone: every edge clocks the register port, which answers on clk
  task automatic test_capture_accesses();
    logic [31:0] result;
    int edges;
    // a read that follows another at once waits for the first one's done to fall, so the later
    // reads give the time that the reads after a load are held to
    test_access(0, REG_ID, '0, result, edges);
    $display("test mode: a read in capture after an idle port takes %0d clk edges", edges);
    for (int i = 0; i < 3; i++) begin
      test_access(0, REG_ID, '0, result, edges);
      if (result != ID_VALUE) begin
        report($sformatf("test mode: ID reads %08h", result));
      end
      if (i == 0) begin
        test_reference_edges = edges;
      end else if (edges != test_reference_edges) begin
        report($sformatf("test mode: reads of ID in capture take %0d and %0d clk edges", test_reference_edges, edges));
      end
    end
    $display("test mode: a read in capture that follows another takes %0d clk edges from its request to its acknowledge", test_reference_edges);
    test_access(1, REG_CONTROL, 32'h1, result, edges);
    if (prim_ready !== 1'b1) begin
      report("test mode: prim_ready low after CONTROL.enable was written 1");
    end
    test_access(0, REG_CONTROL, '0, result, edges);
    if (result != 32'h1) begin
      report($sformatf("test mode: CONTROL reads %08h after 1 was written", result));
    end
    test_access(1, REG_CONTROL, 32'h0, result, edges);
    if (prim_ready !== 1'b0) begin
      report("test mode: prim_ready high after CONTROL.enable was written 0");
    end
  endtask

  // a load as the test controller gives it: scan_en rises with clk stopped, E follows 32 ns
  // later and E + 1 32 ns after E, then an edge every 8 ns. Group g shifts at E + 2 + g + 5 (n - 1),
  // so the top at E + 6 + 5 (n - 1). scan_en falls after slice0's last shift, E + 5 L - 3, edges
  // E + 5 L + 2 to E + 5 L + 5 clock no group, and every later edge clocks all five. Reads run
  // throughout; a cut stops the clock after edge E + cut
  task automatic test_load(int length, int cut);
    int last;
    int capture_from;
    int timed_before;
    test_requests = 1;
    test_capture_phase = 0;
    test_scan_en_next = 1;
    scan_en = 1;
    #32.0;
    test_edge(1, 0);
    #24.0;
    capture_from = 5 * length + 6;
    last = capture_from + TEST_CAPTURE_EDGES;
    timed_before = test_timed_reads;
    for (int i = 1; i <= last; i++) begin
      bit top_clocked;
      if (cut > 0 && i > cut) begin
        break;
      end
      top_clocked = (i >= 6 && i <= 5 * length + 1 && (i - 6) % 5 == 0) || i >= capture_from;
      if (i == 5 * length - 3) begin
        test_scan_en_next = 0;
      end
      test_capture_phase = i >= capture_from;
      test_edge(top_clocked, i);
    end
    test_requests = 0;
    test_capture_phase = 0;
    if (cut == 0 && test_timed_reads == timed_before) begin
      report("no read was requested and acknowledged in capture after the load");
    end
  endtask

  // a load cut by both resets with clk stopped; a read is raised in the reset and held, so the
  // next load starts with a request waiting
  task automatic test_cut_load(int length, int cut);
    test_load(length, cut);
    test_requests = 0;
    #10.0;
    reg_rst_n = 0;
    core_reset_begin();
    test_req = 0;
    test_scan_en_next = 0;
    scan_en = 0;
    #(RESET_MIN_NS / 2.0);
    test_write = 0;
    test_addr = REG_ID;
    test_req = 1;
    test_request_edge = test_edges;
    test_request_timed = 0;
    test_last_in_capture = 0;
    test_requests = 1;
    #(RESET_MIN_NS / 2.0);
    reg_rst_n = 1;
    core_reset_end();
    #1.0;
    expect_outputs_reset("after a load was cut by both resets, before any clk edge");
    #10.0;
  endtask

  // scenarios
  task automatic hold_check(int cycles);
    longint accepted_before;
    if (u_source.pending() == 0) begin
      report("hold check with no beat waiting");
      return;
    end
    accepted_before = u_source.accepted;
    clk_ticks(cycles);
    if (u_source.accepted != accepted_before) begin
      report($sformatf("%0d beats accepted while CONTROL.enable is 0", u_source.accepted - accepted_before));
    end
  endtask

  task automatic wait_access_done(string what);
    int waited;
    waited = 0;
    while (u_regs.busy) begin
      clk_ticks(1);
      waited++;
      if (waited > 100_000) begin
        report($sformatf("%s: register access never finishes", what));
        return;
      end
    end
  endtask

  task automatic wait_request_raised(string what);
    int waited;
    waited = 0;
    while (reg_req !== 1'b1) begin
      #0.5;
      waited++;
      if (waited > 100_000) begin
        report($sformatf("%s: request never raised", what));
        return;
      end
    end
  endtask

  function automatic logic [31:0] register_value(logic [7:0] addr, logic [31:0] counters [3]);
    case (addr)
      REG_CONTROL: return {31'b0, enable_state};
      REG_FRAME_BASE: return {8'b0, frame_base};
      REG_STATUS: return STATUS_QUEUE_EMPTY;
      REG_PRIM_COUNT: return counters[0];
      REG_PIXEL_COUNT: return counters[1];
      REG_MISS_COUNT: return counters[2];
      REG_ID: return ID_VALUE;
      default: return 32'b0;
    endcase
  endfunction

  // every address read, every register and hole written; runs while idle
  task automatic register_map();
    logic [31:0] counters [3];
    logic [23:0] base_before;
    read_register(REG_PRIM_COUNT, counters[0]);
    read_register(REG_PIXEL_COUNT, counters[1]);
    read_register(REG_MISS_COUNT, counters[2]);
    for (int a = 0; a < 256; a++) begin
      expect_register(8'(a), 32'hFFFF_FFFF, register_value(8'(a), counters));
    end

    for (int a = 1; a < 256; a++) begin
      if (a != 32'(REG_FRAME_BASE)) begin
        write_register(8'(a), ~{4{8'(a)}});
      end
    end
    for (int a = 0; a < 256; a++) begin
      expect_register(8'(a), 32'hFFFF_FFFF, register_value(8'(a), counters));
    end

    write_register(REG_CONTROL, 32'hFFFF_FFFC);
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h0);
    write_register(REG_CONTROL, 32'h0000_0003);
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h1);
    poll_status(STATUS_BUSY | STATUS_FLUSH, 32'h0);

    base_before = frame_base;
    write_register(REG_FRAME_BASE, 32'hA5C3_5A3C);
    poll_status(STATUS_BUSY | STATUS_FLUSH, 32'h0);
    expect_register(REG_FRAME_BASE, 32'hFFFF_FFFF, 32'h00C3_5A3C);
    write_register(REG_FRAME_BASE, {8'h5A, ~base_before});
    poll_status(STATUS_BUSY | STATUS_FLUSH, 32'h0);
    expect_register(REG_FRAME_BASE, 32'hFFFF_FFFF, {8'h00, ~base_before});
    write_register(REG_FRAME_BASE, {8'hFF, base_before});
    poll_status(STATUS_BUSY | STATUS_FLUSH, 32'h0);
    expect_register(REG_FRAME_BASE, 32'hFFFF_FFFF, {8'h00, base_before});
    write_register(REG_CONTROL, 32'h0000_0000);
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h0);
    write_register(REG_CONTROL, 32'h0000_0001);
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h1);
    expect_register(REG_STATUS, 32'hFFFF_FFFF, STATUS_QUEUE_EMPTY);
    expect_register(REG_PRIM_COUNT, 32'hFFFF_FFFF, counters[0]);
    expect_register(REG_PIXEL_COUNT, 32'hFFFF_FFFF, counters[1]);
    expect_register(REG_MISS_COUNT, 32'hFFFF_FFFF, counters[2]);
  endtask

  // accesses raised while the core is in reset complete once it ends; the write is done after it
  task automatic access_in_reset(logic [23:0] value);
    logic [31:0] result;

    random_phase(period_ns);
    core_reset_begin();
    #(RESET_MIN_NS / 2.0);
    fork
      u_regs.read_register(REG_ID, result);
    join_none
    #(RESET_MIN_NS * 2.0);
    if (!u_regs.busy || reg_ack) begin
      report("read acknowledged during core reset");
    end
    core_reset_end();
    wait_access_done("read in core reset");
    if (!u_regs.done || u_regs.result != ID_VALUE) begin
      report($sformatf("read in core reset returns %08h", u_regs.result));
    end

    random_phase(period_ns);
    core_reset_begin();
    #(RESET_MIN_NS / 2.0);
    fork
      u_regs.write_register(REG_FRAME_BASE, {8'h00, value});
    join_none
    #(RESET_MIN_NS * 2.0);
    if (!u_regs.busy || reg_ack) begin
      report("write acknowledged during core reset");
    end
    core_reset_end();
    wait_access_done("write in core reset");
    if (!u_regs.done) begin
      report("write in core reset abandoned");
    end
    frame_base = value;
    poll_status(STATUS_BUSY | STATUS_FLUSH, 32'h0);
    expect_register(REG_FRAME_BASE, 32'hFFFF_FFFF, {8'h00, value});
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h0);

    // the register crossing check sees prim_ready rise on the edge after the core performs it
    random_phase(period_ns);
    core_reset_begin();
    #(RESET_MIN_NS / 2.0);
    fork
      u_regs.write_register(REG_CONTROL, 32'h1);
    join_none
    #(RESET_MIN_NS * 2.0);
    if (!u_regs.busy || reg_ack) begin
      report("enable acknowledged during core reset");
    end
    core_reset_end();
    accept_blocked = 0;
    wait_access_done("enable in core reset");
    if (!u_regs.done) begin
      report("enable in core reset abandoned");
    end
    enable_state = 1;
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h1);
    expect_register(REG_FRAME_BASE, 32'hFFFF_FFFF, 32'h0);
    write_register(REG_FRAME_BASE, {8'h00, value});
    poll_status(STATUS_BUSY | STATUS_FLUSH, 32'h0);
  endtask

  // port reset at each stage of a handshake, with the next access in its first cycle after
  task automatic port_reset_handshake();
    for (int delay = 0; delay < 12; delay++) begin
      if (delay % 2 == 0) begin
        fork
          u_regs.access(0, REG_ID, '0);
        join_none
      end else begin
        fork
          u_regs.access(1, REG_CONTROL, {31'b0, enable_state});
        join_none
      end
      wait_request_raised("port reset");
      repeat (delay) begin
        @(posedge reg_clk);
      end
      random_phase(REG_PERIOD_NS);
      reg_reset(RESET_MIN_NS);
      wait_access_done("port reset");
      expect_register(REG_FRAME_BASE, 32'hFFFF_FFFF, {8'h00, frame_base});
      expect_register(REG_CONTROL, 32'hFFFF_FFFF, {31'b0, enable_state});
    end
  endtask

  task automatic start_access(bit is_write, logic [7:0] addr, logic [31:0] value);
    fork
      u_regs.access(is_write, addr, value);
    join_none
    wait_request_raised("crossing");
  endtask

  // a reset in every core cycle of a register transfer: which parts come through
  task automatic crossing(int domains);
    longint start;
    longint length;
    logic [23:0] value;
    logic [31:0] got;
    bit after_release;
    int iterations;

    start = cycle;
    read_register(REG_ID, got);
    length = cycle - start;
    iterations = 0;

    for (longint offset = 0; offset <= length + 2; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        logic [23:0] base_before;
        base_before = frame_base;
        value = 24'h40_0000 + 24'(offset * 32 + kind * 8 + domains);
        start_access(kind == 1, kind == 1 ? REG_FRAME_BASE : REG_ID, {8'h00, value});
        repeat (offset) begin
          @(posedge clk);
        end
        random_phase(period_ns);
        if (domains == 1) begin
          core_reset(RESET_MIN_NS);
        end else if (domains == 2) begin
          reg_reset(RESET_MIN_NS);
        end else begin
          both_resets(RESET_MIN_NS);
        end
        wait_access_done("crossing");
        after_release = real'(u_regs.ack_time_ps) > core_release_ns * 1000.0;

        if (domains == 1) begin
          if (!u_regs.done) begin
            report($sformatf("access abandoned by a core reset at offset %0d", offset));
          end else if (kind == 0 && u_regs.result != ID_VALUE) begin
            report($sformatf("read across a core reset at offset %0d returns %08h, acknowledged %s the reset ended", offset, u_regs.result, after_release ? "after" : "before"));
          end
        end
        if (domains == 2 && u_regs.done && kind == 0 && u_regs.result != ID_VALUE) begin
          report($sformatf("read across a port reset at offset %0d returns %08h", offset, u_regs.result));
        end

        read_register(REG_FRAME_BASE, got);
        if (kind == 1) begin
          if (domains == 1 && got[23:0] != (after_release ? value : 24'h0)) begin
            report($sformatf("FRAME_BASE %06h after a write across a core reset at offset %0d (acknowledged %s the reset)", got, offset, after_release ? "after" : "before"));
          end
          if (domains == 2 && got[23:0] != value && got[23:0] != base_before) begin
            report($sformatf("FRAME_BASE %06h after a write across a port reset at offset %0d", got, offset));
          end
          if (domains == 3 && got[23:0] != value && got[23:0] != 24'h0) begin
            report($sformatf("FRAME_BASE %06h after a write across both resets at offset %0d", got, offset));
          end
          frame_base = got[23:0];
        end else if (got[23:0] != (domains == 2 ? base_before : 24'h0)) begin
          report($sformatf("FRAME_BASE %06h after a read across a reset at offset %0d", got, offset));
        end
        if (got[31:24] != 8'h0) begin
          report("FRAME_BASE reads reserved bits set");
        end
        poll_status(STATUS_BUSY | STATUS_FLUSH, 32'h0);
        expect_register(REG_FRAME_BASE, 32'hFFFF_FFFF, {8'h00, frame_base});
        iterations++;
      end
    end
    $display("crossing %0d: %0d resets over a transfer of %0d cycles", domains, iterations, length);

    random_phase(period_ns);
    core_reset(RESET_MIN_NS);
  endtask

  // a flush command while writes are held and a flush is pending waits for that flush
  task automatic double_flush();
    fork
      u_regs.write_register(REG_CONTROL, {30'b0, 1'b1, enable_state});
    join_none
    wait_request_raised("second flush");
    clk_ticks(500);
    if (!u_regs.busy) begin
      report("second flush command acknowledged while the first is still pending");
    end
    u_memory.stall_writes = 0;
    wait_access_done("second flush");
    if (!u_regs.done) begin
      report("second flush command abandoned");
    end
  endtask

  // a fill read that must reach memory while every write is held
  task automatic await_fill(int cycles);
    int waited;
    waited = 0;
    while (!u_memory.watch_hit) begin
      clk_ticks(1);
      waited++;
      if (waited > cycles) begin
        report($sformatf("no read of line %06h within %0d cycles while memory holds the writes", u_memory.watch_line, cycles));
        return;
      end
    end
  endtask

  task automatic scenario(string name, logic [31:0] value);
    case (name)
      "register_map": register_map();
      "access_in_reset": access_in_reset(value[23:0]);
      "port_reset_handshake": port_reset_handshake();
      "cross_core": crossing(1);
      "cross_port": crossing(2);
      "cross_both": crossing(3);
      "double_flush": double_flush();
      "stall_reads": u_memory.stall_reads = 1;
      "release_reads": u_memory.stall_reads = 0;
      "stall_writes": u_memory.stall_writes = 1;
      "release_writes": u_memory.stall_writes = 0;
      "watch_fill": u_memory.watch(value[23:0]);
      "await_fill": await_fill(5000);
      "scan_capture": test_capture_accesses();
      "scan_load": test_load(int'(value), 0);
      "scan_cut": test_cut_load(int'(value[15:8]), int'(value[7:0]));
      default: report($sformatf("unknown scenario %s", name));
    endcase
  endtask

  // core reset with fills outstanding and the next primitive half sent
  task automatic reset_in_traffic();
    string text;
    string op;
    logic [63:0] header;
    logic [63:0] first;
    logic [63:0] second;
    longint accepted_before;
    int waited;

    if (!read_line(text) || $sscanf(text, "%s %h %h %h", op, header, first, second) != 4 || op != "P") begin
      report("reset in traffic needs a primitive to cut");
      return;
    end
    wait_source_empty();
    waited = 0;
    while (u_memory.pending_reads() < 1) begin
      clk_ticks(1);
      waited++;
      if (waited > 200_000) begin
        report("no fills outstanding for the reset in traffic");
        break;
      end
    end
    accepted_before = u_source.accepted;
    push_primitive(header, first, second, 2);
    waited = 0;
    while (u_source.accepted < accepted_before + 2) begin
      clk_ticks(1);
      waited++;
      if (waited > 200_000) begin
        report("half primitive not accepted");
        break;
      end
    end
    random_phase(period_ns);
    if (u_memory.pending_reads() == 0) begin
      report("fills all returned before the reset in traffic");
    end
    $display("core reset with %0d fills outstanding and two beats of a primitive sent", u_memory.pending_reads());
    core_reset(RESET_MIN_NS + real'(random_below(random_state, 50)));
    foreach (free_start[i]) begin
      u_memory.freeze(free_start[i], free_count[i]);
    end
  endtask

  task automatic reset_case(string kind);
    case (kind)
      "traffic": reset_in_traffic();
      "core": begin
        random_phase(period_ns);
        core_reset(RESET_MIN_NS);
      end
      "port": begin
        random_phase(REG_PERIOD_NS);
        reg_reset(RESET_MIN_NS);
      end
      "both": begin
        random_phase(REG_PERIOD_NS);
        both_resets(RESET_MIN_NS);
      end
      default: report($sformatf("unknown reset %s", kind));
    endcase
  endtask

  // vector player
  function automatic bit read_line(output string text);
    int status;
    forever begin
      status = $fgets(text, case_file);
      if (status == 0) begin
        return 0;
      end
      line_number++;
      if (text.len() > 0 && text.getc(0) != "#" && text.getc(0) != "\n") begin
        return 1;
      end
    end
  endfunction

  task automatic push_primitive(logic [63:0] header, logic [63:0] first, logic [63:0] second, int beats);
    u_source.push(header, 1);
    if (beats > 1) begin
      u_source.push(first, 0);
    end
    if (beats > 2) begin
      u_source.push(second, 0);
    end
  endtask

  task automatic verify_block(string label, int count);
    string text;
    string op;
    logic [23:0] addr;
    logic [63:0] expected;
    int tolerance_even;
    int tolerance_odd;
    for (int i = 0; i < count; i++) begin
      if (!read_line(text) || $sscanf(text, "%s %h %h %d %d", op, addr, expected, tolerance_even, tolerance_odd) != 5 || op != "E") begin
        report("expected word line missing");
        return;
      end
      compare_word(label, addr, expected, tolerance_even, tolerance_odd);
      if (label == "final") begin
        expected_set[addr] = 1;
      end
    end
  endtask

  task automatic measure(logic [23:0] line_addr, longint spans, string label);
    int waited;
    waited = 0;
    while (!u_memory.watch_hit) begin
      clk_ticks(1);
      waited++;
      if (waited > 1_000_000) begin
        report($sformatf("no fill of the marker line %06h", line_addr));
        return;
      end
    end
    if (!u_source.stamp_hit) begin
      report("timed primitive not accepted");
      return;
    end
    measure_label.push_back(label);
    measure_cycles.push_back(u_memory.watch_cycle - u_source.stamp_cycle);
    measure_spans.push_back(spans);
    $display("%s: %0d spans, %0d cycles from the first header to the marker's fill", label, spans, u_memory.watch_cycle - u_source.stamp_cycle);
  endtask

  // a timed run starts when its first header is taken and ends when the fill of a marker line,
  // drawn behind its spans, is requested; the difference of a long and a short run over the
  // same rows cancels the setup and pipeline latency, which leaves the cycles of the extra spans
  task automatic print_figures();
    string labels [$];
    labels.push_back("cached");
    labels.push_back("first_touch");
    foreach (labels[l]) begin
      int smallest;
      int largest;
      smallest = -1;
      largest = -1;
      foreach (measure_label[i]) begin
        if (measure_label[i] == labels[l]) begin
          if (smallest < 0 || measure_spans[i] < measure_spans[smallest]) begin
            smallest = i;
          end
          if (largest < 0 || measure_spans[i] > measure_spans[largest]) begin
            largest = i;
          end
        end
      end
      if (smallest >= 0 && largest >= 0 && measure_spans[largest] > measure_spans[smallest]) begin
        real per_span;
        per_span = real'(measure_cycles[largest] - measure_cycles[smallest]) / real'(measure_spans[largest] - measure_spans[smallest]);
        if (labels[l] == "cached") begin
          $display("FIGURE span_cycles %0.1f", per_span);
          if (per_span > 1.01 * SPAN_TARGET) begin
            report($sformatf("cached spans take %0.1f cycles, over the specification's %0.1f", per_span, SPAN_TARGET));
          end
        end else begin
          $display("FIGURE first_touch_span_cycles %0.1f", per_span);
        end
      end
    end
  endtask

  // a timed run against another of the same case, within the given percentages of it
  function automatic longint last_measure(string label);
    for (int i = measure_label.size() - 1; i >= 0; i--) begin
      if (measure_label[i] == label) begin
        return measure_cycles[i];
      end
    end
    return -1;
  endfunction

  task automatic compare_runs(string label, int low_percent, int high_percent, string compared_label);
    longint cycles;
    longint compared_cycles;
    cycles = last_measure(label);
    compared_cycles = last_measure(compared_label);
    if (cycles < 0 || compared_cycles <= 0) begin
      report($sformatf("no timed run %s to hold against %s", label, compared_label));
      return;
    end
    $display("%s takes %0d cycles, %0.1f%% of %s's %0d, where %0d to %0d%% is expected", label, cycles, 100.0 * real'(cycles) / real'(compared_cycles), compared_label, compared_cycles, low_percent, high_percent);
    if (100 * cycles < longint'(low_percent) * compared_cycles || 100 * cycles > longint'(high_percent) * compared_cycles) begin
      report($sformatf("%s takes %0d cycles, outside %0d to %0d%% of %s's %0d", label, cycles, low_percent, high_percent, compared_label, compared_cycles));
    end
  endtask

  task automatic match_runs(string label, int slack, string compared_label);
    longint cycles;
    longint compared_cycles;
    cycles = last_measure(label);
    compared_cycles = last_measure(compared_label);
    if (cycles < 0 || compared_cycles <= 0) begin
      report($sformatf("no timed run %s to hold against %s", label, compared_label));
      return;
    end
    $display("%s takes %0d cycles, %s's %0d, where at most %0d apart is expected", label, cycles, compared_label, compared_cycles, slack);
    if (cycles > compared_cycles + slack || compared_cycles > cycles + slack) begin
      report($sformatf("%s takes %0d cycles, more than %0d from %s's %0d", label, cycles, slack, compared_label, compared_cycles));
    end
  endtask

  task automatic play();
    string text;
    string op;
    string label;
    string compared_label;
    logic [63:0] header;
    logic [63:0] first;
    logic [63:0] second;
    logic [31:0] addr;
    logic [31:0] value;
    logic [31:0] mask;
    logic [63:0] stored;
    longint numbers [6];
    int count;
    while (read_line(text)) begin
      void'($sscanf(text, "%s", op));
      case (op)
        "I": begin
          void'($sscanf(text, "%s %d", op, case_seed));
          u_memory.configure(case_seed, run_seed);
        end
        "L": begin
          void'($sscanf(text, "%s %d", op, watchdog_ns));
          void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
        end
        "M": begin
          void'($sscanf(text, "%s %d %d %d %d %d", op, numbers[0], numbers[1], numbers[2], numbers[3], numbers[4]));
          u_memory.set_timing(int'(numbers[0]), int'(numbers[1]), int'(numbers[2]), int'(numbers[3]), int'(numbers[4]));
        end
        "N": begin
          void'($sscanf(text, "%s %d", op, numbers[0]));
          u_source.set_gap(int'(numbers[0]));
        end
        "W": begin
          void'($sscanf(text, "%s %h %h", op, addr, value));
          write_register(addr[7:0], value);
        end
        "G": begin
          void'($sscanf(text, "%s %h %h %h", op, addr, mask, value));
          expect_register(addr[7:0], mask, value);
        end
        "Q": begin
          void'($sscanf(text, "%s %h %h", op, mask, value));
          poll_status(mask, value);
        end
        "P": begin
          flushed = 0;
          void'($sscanf(text, "%s %h %h %h", op, header, first, second));
          push_primitive(header, first, second, 3);
        end
        "H": begin
          void'($sscanf(text, "%s %h %h", op, header, first));
          push_primitive(header, first, '0, 2);
        end
        "B": begin
          void'($sscanf(text, "%s %h", op, second));
          u_source.push(second, 0);
        end
        "U": begin
          wait_source_empty();
        end
        "Y": begin
          wait_idle();
        end
        "D": begin
          drain();
          flushed = 1;
        end
        "K": begin
          void'($sscanf(text, "%s %d", op, numbers[0]));
          clk_ticks(int'(numbers[0]));
        end
        "J": begin
          void'($sscanf(text, "%s %d", op, numbers[0]));
          hold_check(int'(numbers[0]));
        end
        "C": begin
          void'($sscanf(text, "%s %d %d %d %d %d %d", op, numbers[0], numbers[1], numbers[2], numbers[3], numbers[4], numbers[5]));
          check_counters(numbers[0], numbers[1], numbers[2], numbers[3], numbers[4], numbers[5]);
        end
        "T": begin
          u_source.arm_stamp();
        end
        "A": begin
          void'($sscanf(text, "%s %h %d %s", op, addr, numbers[0], label));
          u_memory.watch(addr[23:0]);
          measure(addr[23:0], numbers[0], label);
        end
        "V": begin
          void'($sscanf(text, "%s %s %d", op, label, count));
          verify_block(label, count);
        end
        "=": begin
          if ($sscanf(text, "%s %h %h", op, addr, stored) != 3) begin
            report($sformatf("unparsed line: %s", text));
          end else begin
            u_memory.store(addr[23:0], stored);
          end
        end
        "X": begin
          void'($sscanf(text, "%s %h %d", op, addr, count));
          free_start.push_back(addr[23:0]);
          free_count.push_back(count);
        end
        "Z": begin
          sweep_untouched();
        end
        "F": begin
          void'($sscanf(text, "%s %s", op, label));
          $display("FIGURE %s %0d", label, longint'($realtime));
        end
        "O": begin
          void'($sscanf(text, "%s %s %d %d %s", op, label, numbers[0], numbers[1], compared_label));
          compare_runs(label, int'(numbers[0]), int'(numbers[1]), compared_label);
        end
        "~": begin
          void'($sscanf(text, "%s %s %d %s", op, label, numbers[0], compared_label));
          match_runs(label, int'(numbers[0]), compared_label);
        end
        "S": begin
          value = '0;
          void'($sscanf(text, "%s %s %h", op, label, value));
          scenario(label, value);
        end
        "R": begin
          void'($sscanf(text, "%s %s", op, label));
          reset_case(label);
        end
        default: begin
          report($sformatf("unknown line: %s", text));
        end
      endcase
    end
  endtask

  // main
  initial begin
    errors = 0;
    line_number = 0;
    compared_words = 0;
    shown_mismatches = 0;
    if (!$value$plusargs("show=%d", show_limit)) begin
      show_limit = 20;
    end
    enable_state = 0;
    flushed = 0;
    reads_at_reset = 0;
    writes_at_reset = 0;
    frame_base = '0;
    case_seed = 0;
    core_release_ns = 0.0;
    core_assert_ns = 0.0;
    accept_blocked = 1;
    rst_n = 1;
    reg_rst_n = 1;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "shapes";
    end
    test_mode = test_name == "scan";
    scan_en = 0;
    test_req = 0;
    test_write = 0;
    test_addr = '0;
    test_wdata = '0;
    test_edges = 0;
    test_output_changes = 0;
    test_reads = 0;
    test_timed_reads = 0;
    test_reference_edges = 0;
    test_requests = 0;
    test_capture_phase = 0;
    test_request_timed = 0;
    test_last_in_capture = 0;
    test_scan_en_next = 0;
    test_request_edge = 0;
    if (!$value$plusargs("case=%s", case_path)) begin
      case_path = {"tests/cases/", test_name, ".txt"};
    end
    if (!$value$plusargs("seed=%d", run_seed)) begin
      run_seed = 1;
    end
    random_state = seed_state(run_seed, 5);
    u_source.configure(run_seed);
    u_memory.configure(0, run_seed);

    case_file = $fopen(case_path, "r");
    if (case_file == 0) begin
      report($sformatf("cannot open %s", case_path));
      finish_run();
    end
    $display("test %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_path, run_seed, period_ns);

    // both resets at their minimum length, from whatever state the simulator starts in; test
    // mode gives them with clk stopped
    #1;
    if (test_mode) begin
      clk = 0;
      test_resets(RESET_MIN_NS);
    end else begin
      both_resets(RESET_MIN_NS);
    end

    play();
    $fclose(case_file);
    print_figures();
    finish_run();
  end

endmodule
