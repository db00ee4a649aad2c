`timescale 1ns/10ps

module scan_shift_tb;

  `include "scan_config.svh"

  localparam int FLUSH_LENGTH = 2 * MAX_LENGTH;
  localparam int REPORTED = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;
  wire  [MAX_LENGTH-1:0] chain_state [CHAIN_SLOTS];
  wire  [GROUPS-1:0] group_clock;
  wire  [GROUPS-1:0] gate_copy;
  wire  follower_clock;

  always #(PERIOD / 2) clk = ~clk;

  // every functional input held low, as the test controller does
`ifdef SCAN_TOP
  scarab_rast dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .prim_valid        (1'b0),
    .prim_ready        (),
    .prim_data         (64'd0),
    .mem_rd_req_valid  (),
    .mem_rd_req_ready  (1'b0),
    .mem_rd_req_addr   (),
    .mem_rd_data_valid (1'b0),
    .mem_rd_data_ready (),
    .mem_rd_data       (64'd0),
    .mem_wr_valid      (),
    .mem_wr_ready      (1'b0),
    .mem_wr_addr       (),
    .mem_wr_data       (),
    .reg_clk           (1'b0),
    .reg_rst_n         (rst_n),
    .reg_req           (1'b0),
    .reg_ack           (),
    .reg_write         (1'b0),
    .reg_addr          (8'd0),
    .reg_wdata         (32'd0),
    .reg_rdata         (),
    .test_mode         (1'b1),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );
`else
  raster_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .px_valid       (1'b0),
    .px_ready       (),
    .px_y           ('0),
    .px_k           ('0),
    .px_lane_valid  ('0),
    .px_dist        ('0),
    .px_color       ('0),
    .px_opacity     ('0),
    .fill_req_valid (),
    .fill_req_ready (1'b0),
    .fill_req_y     (),
    .fill_req_line  (),
    .fill_valid     (1'b0),
    .fill_ready     (),
    .fill_data      ('0),
    .evict_valid    (),
    .evict_ready    (1'b0),
    .evict_y        (),
    .evict_line     (),
    .evict_word     (),
    .evict_data     (),
    .flush_req      (1'b0),
    .flush_done     (),
    .busy           ()
  );
`endif

  scan_probe #(
    .CHAIN_SLOTS (CHAIN_SLOTS),
    .GROUPS      (GROUPS),
    .MAX_LENGTH  (MAX_LENGTH)
  ) probe (
    .chain_state    (chain_state),
    .group_clock    (group_clock),
    .gate_copy      (gate_copy),
    .follower_clock (follower_clock)
  );

  // rising clk edges counted from the first, by time, so gated clocks map to their edge
  function automatic realtime edge_time(int index);
    return PERIOD / 2 + index * PERIOD;
  endfunction

  function automatic int edge_index();
    return int'(($realtime - PERIOD / 2) / PERIOD);
  endfunction

  task automatic go(realtime moment);
    if ($realtime < moment) #(moment - $realtime);
  endtask

  logic [GROUPS:0] clocked [int];

  for (genvar g = 0; g < GROUPS; g++) begin : g_watch
    always @(posedge group_clock[g]) begin
      int index;
      index = edge_index();
      if (!clocked.exists(index)) clocked[index] = '0;
      clocked[index][g] = 1'b1;
    end
  end

  always @(posedge follower_clock) begin
    int index;
    index = edge_index();
    if (!clocked.exists(index)) clocked[index] = '0;
    clocked[index][GROUPS] = 1'b1;
  end

  int errors = 0;
  longint checked = 0;
  longint unknown = 0;

  // the first few of each kind are shown
  typedef enum int {UNLOAD, CONTENTS, CAPTURE, EDGES, COPY} kind_t;
  int kind_errors [kind_t];

  task automatic report(kind_t kind, string message);
    errors++;
    kind_errors[kind] = kind_errors.exists(kind) ? kind_errors[kind] + 1 : 1;
    if (kind_errors[kind] <= REPORTED) $error("%s", message);
  endtask

  // edge of shift n (from 1) of group g, counted from the load's first edge E
  function automatic int shift_edge(int group, int n);
    return STAGGERED ? 2 + group + 5 * (n - 1) : n - 1;
  endfunction

  // shifts that group g has made up to and including edge r
  function automatic int shifts_done(int group, int r, int length);
    int done;
    done = STAGGERED ? (r < 2 + group ? 0 : (r - 2 - group) / 5 + 1) : r + 1;
    return done > length ? length : done;
  endfunction

  // groups that edge r of a load clocks; E itself is the last capture edge before it
  function automatic logic [GROUPS-1:0] expected_groups(int r, int length);
    logic [GROUPS-1:0] groups;
    groups = '0;
    if (!STAGGERED || r == 0 || r >= 5 * length + 6) return '1;
    if (r >= 2 && r <= 5 * length + 1) groups[(r - 2) % 5] = 1'b1;
    return groups;
  endfunction

  // Where a group's scan-out gate opens on scan_en or the group's scan-enable copy, the copy's path to
  // scan_out is bounded but not timed against a read. A copy must therefore rise only while scan_en is
  // high, and fall only after its group's last read of the load.
  logic [GROUPS-1:0] reads_due = '0;
  int copy_rises [GROUPS] = '{default: 0};
  int copy_falls [GROUPS] = '{default: 0};

  for (genvar g = 0; g < GROUPS; g++) begin : g_copy
    logic previous = 1'b0;
    always @(gate_copy[g]) begin
      if (GATE_COPIES && previous === 1'b0 && gate_copy[g] === 1'b1) begin
        copy_rises[g]++;
        checked++;
        if (scan_en !== 1'b1) report(COPY, $sformatf("group %0d: its scan-enable copy at the scan-out gate rises at %0.1f ns while scan_en is %b", g, $realtime, scan_en));
      end else if (GATE_COPIES && previous === 1'b1 && gate_copy[g] === 1'b0) begin
        copy_falls[g]++;
        checked++;
        if (reads_due[g]) report(COPY, $sformatf("group %0d: its scan-enable copy at the scan-out gate falls at %0.1f ns, before the group's last read of the load", g, $realtime));
      end
      previous = gate_copy[g];
    end
  end

  logic [MAX_LENGTH-1:0] captured [CHAIN_SLOTS];
  logic [MAX_LENGTH-1:0] loaded [CHAIN_SLOTS];
  int loaded_captures = 0;

  // A capture must differ from the loaded state held and from it shifted on by the capture edges,
  // or the capture edges did not reach the chain or its scan enable stayed high.
  task automatic check_capture();
    for (int c = 0; c < CHAINS; c++) begin
      int held;
      int shifted;
      held = 0;
      shifted = 0;
      for (int p = 0; p < LENGTH[c]; p++) begin
        if (!$isunknown(captured[c][p]) && captured[c][p] !== loaded[c][p]) held++;
        if (p >= loaded_captures && !$isunknown(captured[c][p]) && captured[c][p] !== loaded[c][p - loaded_captures]) shifted++;
      end
      checked++;
      if (held == 0 || shifted == 0) begin
        report(CAPTURE, $sformatf("chain %0d: the capture of %0d edges left the loaded state %s", PORT[c], loaded_captures, held == 0 ? "as it was" : "shifted on"));
      end
    end
  endtask
  logic sent [CHAIN_SLOTS][];

  // One load of `length` shifts whose first edge E is `start`, then `captures` capture edges.
  // It begins 1 ns after edge E - 1, where it raises scan_en. Each chain's scan_out is read before
  // every shift of its group and once after the last, and must give the captured state, tail
  // first, then the bits sent.
  task automatic load(int start, int length, int captures, output int next_start);
    int last_shift;
    last_shift = shift_edge(GROUPS - 1, length);
    next_start = start + (STAGGERED ? 5 * length + 5 + captures : length + captures);

    for (int r = -1; r <= next_start - start - 2; r++) begin
      go(edge_time(start + r) + 1ns);
      if (r == -1) begin
        for (int c = 0; c < CHAINS; c++) begin
          sent[c] = new[length + 1];
          for (int n = 1; n <= length; n++) sent[c][n] = 1'($urandom_range(1));
          scan_in[PORT[c]] = sent[c][1];
        end
        reads_due = '1;
        scan_en = 1'b1;
      end

      // the captured state: at the slice E already shifts, in the top E is a capture edge
      if (r == (STAGGERED ? 0 : -1)) begin
        for (int c = 0; c < CHAINS; c++) captured[c] = chain_state[c];
        if (loaded_captures > 0) check_capture();
      end

      for (int c = 0; c < CHAINS; c++) begin
        int n;
        n = shifts_done(GROUP[c], r, length);
        if (n > 0 && n < length && shift_edge(GROUP[c], n) == r) scan_in[PORT[c]] = sent[c][n + 1];
      end
      if (r == shift_edge(0, length)) scan_en = 1'b0;

      // outputs 1 ns before edge r + 1, where the group shifts next, and after its last shift
      go(edge_time(start + r + 1) - 1ns);
      for (int c = 0; c < CHAINS; c++) begin
        int m;
        m = shifts_done(GROUP[c], r, length);
        if ((m < length && shift_edge(GROUP[c], m + 1) == r + 1) || (m == length && shift_edge(GROUP[c], length) == r)) begin
          logic expected;
          expected = m < LENGTH[c] ? captured[c][LENGTH[c] - 1 - m] : sent[c][m - LENGTH[c] + 1];
          checked++;
          if (expected === 1'bx) unknown++;
          if (scan_out[PORT[c]] !== expected) begin
            report(UNLOAD, $sformatf("chain %0d after %0d shifts at %0.1f ns: scan_out %b, expected %b", PORT[c], m, $realtime, scan_out[PORT[c]], expected));
          end
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (shifts_done(g, r, length) == length && shift_edge(g, length) == r) reads_due[g] = 1'b0;
      end

      // the chain holds the bits sent once its group has shifted `length` times
      if (r == last_shift) begin
        for (int c = 0; c < CHAINS; c++) loaded[c] = chain_state[c];
        loaded_captures = captures;
        for (int c = 0; c < CHAINS; c++) begin
          for (int p = 0; p < LENGTH[c]; p++) begin
            checked++;
            if (chain_state[c][p] !== sent[c][length - p]) begin
              report(CONTENTS, $sformatf("chain %0d position %0d after the load at %0.1f ns: %b, expected %b", PORT[c], p, $realtime, chain_state[c][p], sent[c][length - p]));
            end
          end
        end
      end
    end

    // every group makes `length` shifts, then the captures, in the sequencer's order
    go(edge_time(next_start - 1) + 0.5ns);
    for (int r = 0; start + r < next_start; r++) begin
      logic [GROUPS:0] seen;
      logic [GROUPS-1:0] expected;
      seen = clocked.exists(start + r) ? clocked[start + r] : '0;
      expected = expected_groups(r, length);
      checked++;
      if (seen[GROUPS-1:0] !== expected) begin
        report(EDGES, $sformatf("edge %0d of the load from edge %0d clocks groups %b, expected %b", r, start, seen[GROUPS-1:0], expected));
      end
      if (FOLLOWED_GROUP >= 0 && seen[GROUPS] !== seen[FOLLOWED_GROUP]) begin
        report(EDGES, $sformatf("edge %0d of the load from edge %0d: the register-port clock %s the top group's", r, start, seen[GROUPS] ? "rises without" : "misses"));
      end
    end
  endtask

  initial begin
    int start;
    int next_start;

    // reset for its minimum length, then capture edges until the first load
    #100ns;
    rst_n = 1'b1;
    start = edge_index() + 4;

    // a flush of twice the longest chain, then loads of its length between captures
    load(start, FLUSH_LENGTH, CAPTURES[0], next_start);
    for (int i = 0; i < $size(CAPTURES); i++) begin
      start = next_start;
      load(start, MAX_LENGTH, i + 1 < $size(CAPTURES) ? CAPTURES[i + 1] : 1, next_start);
    end

    // every copy rose and fell once in each load
    for (int g = 0; g < GROUPS; g++) begin
      if (GATE_COPIES && (copy_rises[g] != $size(CAPTURES) + 1 || copy_falls[g] != $size(CAPTURES) + 1)) begin
        report(COPY, $sformatf("group %0d: its scan-enable copy at the scan-out gate rose %0d and fell %0d times in %0d loads", g, copy_rises[g], copy_falls[g], $size(CAPTURES) + 1));
      end
    end

    if (errors > 0) begin
      $error("scan shift bench: FAIL %0d mismatches (the first %0d of each kind shown), %0d bits and edges checked", errors, REPORTED, checked);
    end else begin
      $display("scan shift bench: PASS %0d chains, %0d loads, captures of %p edges, %0d bits and edges checked, %0d of them unknown in the captured state",
        CHAINS, $size(CAPTURES) + 1, CAPTURES, checked, unknown);
    end
    $finish;
  end

endmodule
