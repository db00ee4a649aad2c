`timescale 1ns/1ps

module register_port_tb;

  import raster_pkg::*;

  localparam real CLK_PERIOD_NS = 6.451;
  localparam real REG_PERIOD_NS = 20.0;
  localparam real RESET_MIN_NS = 100.0;
  localparam real MASTER_SKEW_NS = 5.0;

  // a flop that the reset reaches late keeps its value this much longer
  localparam real RESET_SKEW_NS = 0.3;

  // a core reset arriving late on one path leaves its flop at its old value this long past the edge
  localparam real ARRIVAL_NS = 1.0;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] FRAME_BASE = 8'h04;
  localparam logic [7:0] ID = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'h5C4B_0001;
  localparam int ACCESS_EDGES = 2000;

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic core_rst_n;
  logic port_rst_n;

  logic              reg_req;
  logic              reg_ack;
  logic              reg_write;
  logic [7:0]        reg_addr;
  logic [31:0]       reg_wdata;
  logic [31:0]       reg_rdata;
  logic              flush_pending;
  logic              ctrl_enable;
  logic [ADDR_W-1:0] frame_base_written;
  logic              flush_start;
  logic              base_write;

  int errors;
  int checks;
  int scenarios;

  initial begin
    clk = 0;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    reg_clk = 0;
    #3.7;
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // both resets as the top builds them
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (1'b0),
    .rst_n_out (port_rst_n)
  );

  register_port u_port (
    .reg_clk            (reg_clk),
    .reg_rst_n          (port_rst_n),
    .reg_req            (reg_req),
    .reg_ack            (reg_ack),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .core_reset_n       (rst_n),
    .test_mode          (1'b0),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .queue_empty        (1'b1),
    .dist_idle          (1'b1),
    .fill_evict_idle    (1'b1),
    .slice_busy         ('0),
    .flush_pending      (flush_pending),
    .prim_count_inc     (1'b0),
    .pixel_count_inc    ('0),
    .miss_count_inc     ('0),
    .ctrl_enable        (ctrl_enable),
    .frame_base_written (frame_base_written),
    .flush_start        (flush_start),
    .base_write         (base_write)
  );

  function automatic void report(string message);
    $display("ERROR %0.3f ns: %s", $realtime, message);
    errors++;
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      report(message);
    end
  endfunction

  // Flush stand-in, pending from the edge after flush_start. flush_hold stands for a memory that
  // takes no write, and the flush ends flush_length edges after it is let go.
  bit flush_hold;
  int flush_length;
  int flush_left;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flush_pending <= 1'b0;
      flush_left <= 0;
    end else if (flush_start) begin
      flush_pending <= 1'b1;
      flush_left <= flush_length;
    end else if (flush_pending && !flush_hold) begin
      if (flush_left <= 1) begin
        flush_pending <= 1'b0;
      end
      flush_left <= flush_left - 1;
    end
  end

  // core register activity, each value read before the edge updates it
  int flush_starts;
  int base_writes;
  int enable_changes;
  int base_changes;

  always @(posedge clk) begin
    if (core_rst_n === 1'b1) begin
      if ($isunknown({flush_start, base_write, ctrl_enable, frame_base_written})) begin
        report("core register or strobe unknown while the core runs");
      end
      if (flush_start === 1'b1) begin
        flush_starts++;
      end
      if (base_write === 1'b1) begin
        base_writes++;
      end
    end
  end

  always @(ctrl_enable) begin
    enable_changes++;
  end

  always @(frame_base_written) begin
    base_changes++;
  end

  // every rise of reg_ack answers a request that is high at its edge
  int ack_rises;
  real ack_rise_ns [$];

  always @(posedge reg_clk) begin
    bit ack_before;
    bit request;
    ack_before = reg_ack;
    request = reg_req;
    #0.01;
    if (reg_ack === 1'b1 && ack_before !== 1'b1) begin
      ack_rises++;
      ack_rise_ns.push_back($realtime);
      if (request !== 1'b1) begin
        report("reg_ack rose with reg_req low");
      end
    end
  end

  // master, four-phase on reg_clk, abandoned by a register-port reset
  bit master_acked;
  logic [31:0] master_rdata;

  task automatic tick();
    @(posedge reg_clk);
    #(MASTER_SKEW_NS);
  endtask

  task automatic access(bit is_write, logic [7:0] addr, logic [31:0] value);
    int waited;
    master_acked = 0;
    tick();
    while (!reg_rst_n) begin
      tick();
    end
    reg_req = 1;
    reg_write = is_write;
    reg_addr = addr;
    reg_wdata = value;
    waited = 0;
    while (reg_rst_n && reg_ack !== 1'b1 && waited < ACCESS_EDGES) begin
      tick();
      waited++;
    end
    if (!reg_rst_n) begin
      return;
    end
    check(reg_ack === 1'b1, $sformatf("no acknowledge for %s of %02h", is_write ? "write" : "read", addr));
    master_acked = reg_ack === 1'b1;
    master_rdata = reg_rdata;
    reg_req = 0;
    waited = 0;
    while (reg_rst_n && reg_ack !== 1'b0 && waited < ACCESS_EDGES) begin
      tick();
      waited++;
    end
    check(!reg_rst_n || reg_ack === 1'b0, "acknowledge stays high after the request fell");
  endtask

  always @(negedge reg_rst_n) begin
    reg_req = 0;
  end

  task automatic write_register(logic [7:0] addr, logic [31:0] value);
    access(1, addr, value);
  endtask

  task automatic expect_register(logic [7:0] addr, logic [31:0] value);
    access(0, addr, '0);
    check(master_acked && master_rdata == value, $sformatf("register %02h reads %08h, expected %08h", addr, master_rdata, value));
  endtask

  task automatic both_resets();
    reg_rst_n = 0;
    rst_n = 0;
    #(RESET_MIN_NS);
    reg_rst_n = 1;
    rst_n = 1;
    repeat (4) begin
      tick();
    end
  endtask

  task automatic wait_clk(int edges);
    repeat (edges) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_flush_end();
    int waited;
    waited = 0;
    while (flush_pending !== 1'b0 && waited < 10_000) begin
      @(posedge clk);
      waited++;
    end
    check(flush_pending === 1'b0, "flush stand-in never ended");
  endtask

  // the held access before and after a port reset, static since a force may not read an automatic variable
  logic              old_write;
  logic [7:0]        old_addr;
  logic [ADDR_W-1:0] old_wdata;
  logic              new_write;
  logic [7:0]        new_addr;
  logic [ADDR_W-1:0] new_wdata;

  // A register-port reset alone while a write that starts a flush waits behind a running flush.
  // The held access is read by the core as long as its synchronized request is high, which is
  // two clk edges after pending has fallen. Here a clk edge falls 0.15 ns after the reset. The
  // flops marked late keep their value from before the reset 0.3 ns longer, then take the value
  // that they have in zero-delay simulation. A core register may change only by the whole write.
  task automatic cut_by_port_reset(logic [7:0] addr, logic [31:0] value, logic [2:0] late, bit flush_ends);
    bit                enable_before;
    logic [ADDR_W-1:0] base_before;
    int                starts_before;
    int                base_writes_before;
    int                enable_changes_before;
    int                base_changes_before;
    int                starts;
    int                writes;
    bit                untouched;
    bit                whole;
    int                waited;
    string             label;

    label = $sformatf("port reset cutting %02h = %06h, late flops %b (write, addr, wdata), flush %s", addr, value[ADDR_W-1:0], late, flush_ends ? "ending at the cut" : "running");
    scenarios++;
    both_resets();
    flush_hold = 1;
    flush_length = 4;
    write_register(CONTROL, 32'h1);
    write_register(CONTROL, 32'h3);
    check(flush_pending === 1'b1 && ctrl_enable === 1'b1, {label, ": flush not running with enable 1"});

    fork
      write_register(addr, value);
    join_none
    waited = 0;
    while (!(u_port.request_sync === 1'b1 && u_port.pending === 1'b1) && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    wait_clk(8);
    check(u_port.request_sync === 1'b1 && u_port.done === 1'b0, {label, ": write not held behind the flush"});

    enable_before = ctrl_enable;
    base_before = frame_base_written;
    starts_before = flush_starts;
    base_writes_before = base_writes;

    // with flush_ends the flush has ended at the edge before the cut, so no flush stalls the write at the cut
    @(posedge clk);
    #1.0;
    if (flush_ends) begin
      flush_hold = 0;
      flush_left = 0;
    end
    @(posedge clk);
    #(CLK_PERIOD_NS - 0.15);
    enable_changes_before = enable_changes;
    base_changes_before = base_changes;
    old_write = u_port.held_write;
    old_addr = u_port.held_addr;
    old_wdata = u_port.held_wdata;
    reg_rst_n = 0;
    #0.001;
    new_write = u_port.held_write;
    new_addr = u_port.held_addr;
    new_wdata = u_port.held_wdata;
    if (late[2]) begin
      force u_port.held_write = old_write;
    end
    if (late[1]) begin
      force u_port.held_addr = old_addr;
    end
    if (late[0]) begin
      force u_port.held_wdata = old_wdata;
    end
    #(RESET_SKEW_NS - 0.001);
    if (late[2]) begin
      force u_port.held_write = new_write;
      release u_port.held_write;
    end
    if (late[1]) begin
      force u_port.held_addr = new_addr;
      release u_port.held_addr;
    end
    if (late[0]) begin
      force u_port.held_wdata = new_wdata;
      release u_port.held_wdata;
    end
    check(u_port.held_write === new_write && u_port.held_addr === new_addr && u_port.held_wdata === new_wdata, {label, ": held access not back at its zero-delay value"});
    #(RESET_MIN_NS - RESET_SKEW_NS);
    reg_rst_n = 1;
    repeat (40) begin
      tick();
    end
    flush_hold = 0;
    wait_flush_end();
    wait_clk(20);

    starts = flush_starts - starts_before;
    writes = base_writes - base_writes_before;
    untouched = ctrl_enable === enable_before && frame_base_written === base_before && starts == 0 && writes == 0;
    if (addr == FRAME_BASE) begin
      whole = ctrl_enable === enable_before && frame_base_written === value[ADDR_W-1:0] && starts == 1 && writes == 1;
    end else begin
      whole = ctrl_enable === value[0] && frame_base_written === base_before && starts == (value[1] ? 1 : 0) && writes == 0;
    end
    check(untouched || whole, $sformatf("%s: core registers changed by a part of the write (enable %b to %b, base %06h to %06h, %0d flush starts, %0d base writes, %0d enable and %0d base changes)", label, enable_before, ctrl_enable, base_before, frame_base_written, starts, writes, enable_changes - enable_changes_before, base_changes - base_changes_before));
    $display("%s: %s", label, whole && !untouched ? "performed whole" : untouched ? "not performed" : "torn");

    // the port answers again, and CONTROL reads what the core holds
    expect_register(CONTROL, {31'b0, ctrl_enable === 1'b1});
  endtask

  // A core reset that arrives at the register-port edge where done is seen for the fourth time,
  // the edge that raises reg_ack and clears pending. With skew, one of the two flops can take the
  // edge as if the core reset had come first and keep its old value. kept_flop says which (0
  // none, 1 pending, 2 reg_ack), and early puts the reset just before the edge instead. The
  // access must have one outcome: acknowledged and not performed again, or not acknowledged and
  // performed again after the reset.
  task automatic core_reset_at_acknowledge(int kept_flop, bit early, bit next_request);
    int  acks_before;
    int  starts_after_reset;
    bit  acked_before_reset;
    bit  edge_found;
    bit  emulated;
    real reset_ns;
    int  waited;
    string label;

    label = $sformatf("core reset %s the acknowledge edge of CONTROL = 3, %s kept%s", early ? "just before" : "at", kept_flop == 1 ? "pending" : kept_flop == 2 ? "reg_ack" : "no flop", next_request ? ", next request at once" : "");
    scenarios++;
    both_resets();
    flush_hold = 0;
    flush_length = 8;
    write_register(CONTROL, 32'h1);
    acks_before = ack_rises;
    edge_found = 0;
    emulated = 1;
    reset_ns = 0.0;

    fork
      begin
        write_register(CONTROL, 32'h3);
        if (next_request) begin
          expect_register(ID, ID_VALUE);
        end
      end
      begin
        waited = 0;
        while (waited < 200) begin
          @(negedge reg_clk);
          waited++;
          if (u_port.done_valid === 1'b1 && u_port.done_seen === 2'd3) begin
            edge_found = 1;
            break;
          end
        end
        if (edge_found) begin
          if (early) begin
            #(REG_PERIOD_NS / 2.0 - 0.05);
            rst_n = 0;
            reset_ns = $realtime;
            @(posedge reg_clk);
          end else begin
            @(posedge reg_clk);
            if (kept_flop == 1) begin
              force u_port.pending = 1'b1;
            end
            if (kept_flop == 2) begin
              force u_port.reg_ack = 1'b0;
            end
            #0.05;
            rst_n = 0;
            reset_ns = $realtime;
            #(ARRIVAL_NS - 0.05);
            if (kept_flop == 1) begin
              release u_port.pending;
              emulated = u_port.pending === 1'b1;
            end
            if (kept_flop == 2) begin
              release u_port.reg_ack;
              emulated = u_port.reg_ack === 1'b0;
            end
          end
          #(RESET_MIN_NS);
          rst_n = 1;
        end
      end
    join
    check(edge_found, {label, ": no acknowledge edge found"});
    check(emulated, {label, ": the kept flop did not hold its old value after the force"});

    // the outcome, once everything has settled
    wait_flush_end();
    repeat (60) begin
      tick();
    end
    acked_before_reset = 0;
    if (ack_rises > acks_before && ack_rise_ns[acks_before] <= reset_ns) begin
      acked_before_reset = 1;
    end
    starts_after_reset = flush_starts_after(reset_ns);
    check(ack_rises - acks_before == (next_request ? 2 : 1), $sformatf("%s: reg_ack rose %0d times for %0d requests", label, ack_rises - acks_before, next_request ? 2 : 1));
    check(acked_before_reset ? starts_after_reset == 0 : starts_after_reset == 1, $sformatf("%s: %s before the reset and performed %0d times after it", label, acked_before_reset ? "acknowledged" : "not acknowledged", starts_after_reset));
    $display("%s: %s", label, acked_before_reset ? "acknowledged at the edge" : "performed again after the reset");
  endtask

  // flush starts seen since the given time, which the recorder below keeps
  real start_times [$];

  always @(posedge clk) begin
    if (core_rst_n === 1'b1 && flush_start === 1'b1) begin
      start_times.push_back($realtime);
    end
  end

  function automatic int flush_starts_after(real since_ns);
    int count;
    count = 0;
    foreach (start_times[i]) begin
      if (start_times[i] > since_ns) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    errors = 0;
    checks = 0;
    scenarios = 0;
    flush_starts = 0;
    base_writes = 0;
    enable_changes = 0;
    base_changes = 0;
    ack_rises = 0;
    flush_hold = 0;
    flush_length = 4;
    master_acked = 0;
    master_rdata = '0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    rst_n = 1;
    reg_rst_n = 1;
    #1;

    for (int flush_ends = 0; flush_ends < 2; flush_ends++) begin
      for (int late = 0; late < 8; late++) begin
        cut_by_port_reset(FRAME_BASE, 32'h0010_0000, 3'(late), flush_ends[0]);
        cut_by_port_reset(CONTROL, 32'h0000_0003, 3'(late), flush_ends[0]);
      end
    end

    for (int next_request = 0; next_request < 2; next_request++) begin
      for (int kept_flop = 0; kept_flop < 3; kept_flop++) begin
        core_reset_at_acknowledge(kept_flop, 0, next_request[0]);
      end
      core_reset_at_acknowledge(0, 1, next_request[0]);
    end

    $display("register port bench: %0d scenarios, %0d checks, %0d errors", scenarios, checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("register port bench: PASS");
    end else begin
      $error("register port bench: FAIL");
    end
    $finish;
  end

  initial begin
    #5_000_000;
    $error("register port bench: FAIL, still running after 5 ms");
    $finish;
  end

endmodule
