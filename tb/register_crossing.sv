`timescale 1ns/1ps

module register_crossing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  var real     skew_ns,
  input  logic        reg_req,
  input  logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        prim_valid,
  input  logic        prim_ready
);

  // Edges of the two clocks, or a reset release and an edge, that lie closer than this fall in
  // one instant whose order the simulator picks; the crossing is then followed no further until
  // an acknowledge or a reset puts it back in step. reg_ack is read this long after its edge.
  localparam real SAME_NS = 0.002;
  localparam int ROOM_BEATS = 254;
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] FRAME_BASE = 8'h04;

  int errors;
  int exact_acks;
  int bounded_acks;
  int lost_count;
  int ready_checks;

  // reset synchronizers: the core's, the port's, and the core reset on the port clock
  bit core_known;
  bit core_meta;
  bit core_sync;
  bit port_known;
  bit port_meta;
  bit port_sync;
  bit running_known;
  bit running_meta;
  bit running_sync;

  // port side of the crossing
  bit port_side_known;
  bit pending;
  bit held_write;
  logic [7:0] held_addr;
  logic [31:0] held_wdata;
  bit flushing;
  bit done_meta;
  bit done_sync;
  int done_seen;
  bit ack;

  // core side of the crossing
  bit core_side_known;
  bit request_meta;
  bit request_sync;
  bit done;

  // CONTROL.enable and the beats taken since the core reset, three to a primitive
  bit enable;
  bit enable_known;
  int taken;
  bit take_next;

  real clk_edge_ns;
  real reg_edge_ns;
  real pending_change_ns;
  real done_change_ns;
  real rst_rise_ns;
  real rst_fall_ns;
  real reg_rst_rise_ns;
  real reg_rst_fall_ns;

  initial begin
    errors = 0;
    exact_acks = 0;
    bounded_acks = 0;
    lost_count = 0;
    ready_checks = 0;
    core_known = 0;
    port_known = 0;
    running_known = 0;
    port_side_known = 0;
    core_side_known = 0;
    enable_known = 0;
    core_meta = 0;
    core_sync = 0;
    port_meta = 0;
    port_sync = 0;
    running_meta = 0;
    running_sync = 0;
    pending = 0;
    held_write = 0;
    held_addr = '0;
    held_wdata = '0;
    flushing = 0;
    done_meta = 0;
    done_sync = 0;
    done_seen = 0;
    ack = 0;
    request_meta = 0;
    request_sync = 0;
    done = 0;
    enable = 0;
    taken = 0;
    take_next = 0;
    clk_edge_ns = -1.0;
    reg_edge_ns = -1.0;
    pending_change_ns = -1.0;
    done_change_ns = -1.0;
    rst_rise_ns = -1.0;
    rst_fall_ns = -1.0;
    reg_rst_rise_ns = -1.0;
    reg_rst_fall_ns = -1.0;
  end

  function automatic void report(string message);
    $display("ERROR %0t ps: %s", $time, message);
    errors++;
  endfunction

  function automatic bit same_instant(real a, real b);
    return (a - b < SAME_NS) && (b - a < SAME_NS);
  endfunction

  function automatic void lose();
    if (port_side_known || core_side_known) begin
      lost_count++;
    end
    port_side_known = 0;
    core_side_known = 0;
  endfunction

  // at the end of a run; a run that checked no acknowledge at its edge fails
  function automatic void summary();
    $display("register crossing: %0d acknowledges at their edge, %0d writes that start a flush no earlier than theirs, %0d prim_ready cycles, followed again after %0d coinciding edges or reset releases", exact_acks, bounded_acks, ready_checks, lost_count);
    if (exact_acks == 0) begin
      report("no register access acknowledged where its edge could be checked");
    end
  endfunction

  // resets act at once
  always @(negedge rst_n) begin
    rst_fall_ns = $realtime;
    core_known = 1;
    core_meta = 0;
    core_sync = 0;
    running_known = 1;
    running_meta = 0;
    running_sync = 0;
    request_meta = 0;
    request_sync = 0;
    if (done) begin
      done_change_ns = $realtime;
    end
    done = 0;
    core_side_known = 1;
    enable = 0;
    enable_known = 1;
    taken = 0;
    take_next = 0;
  end

  always @(posedge rst_n) begin
    rst_rise_ns = $realtime;
    if (same_instant(rst_rise_ns, clk_edge_ns)) begin
      core_known = 0;
    end
    if (same_instant(rst_rise_ns, reg_edge_ns)) begin
      running_known = 0;
    end
  end

  always @(negedge reg_rst_n) begin
    reg_rst_fall_ns = $realtime;
    port_known = 1;
    port_meta = 0;
    port_sync = 0;
    if (pending) begin
      pending_change_ns = $realtime;
    end
    // the held access has no reset, and the core may still perform it whole while its
    // synchronized request outlasts pending
    pending = 0;
    done_meta = 0;
    done_sync = 0;
    done_seen = 0;
    ack = 0;
    port_side_known = 1;
  end

  always @(posedge reg_rst_n) begin
    reg_rst_rise_ns = $realtime;
    if (same_instant(reg_rst_rise_ns, reg_edge_ns)) begin
      port_known = 0;
    end
  end

  // core clock: request synchronizer, the access performed on the third edge, CONTROL.enable
  always @(posedge clk) begin
    bit active;
    bit enable_before;
    bit enable_known_before;
    bit perform;
    bit done_next;
    bit expect_known;
    bit expect_ready;
    bit in_primitive;
    real edge_ns;
    string state;
    clk_edge_ns = $realtime;
    edge_ns = clk_edge_ns;
    active = core_sync;
    enable_before = enable;
    enable_known_before = enable_known;
    if (take_next) begin
      taken++;
    end
    if (same_instant(rst_rise_ns, clk_edge_ns)) begin
      core_known = 0;
    end
    if (!core_known || !port_side_known) begin
      core_side_known = 0;
    end

    if (active) begin
      if (same_instant(pending_change_ns, clk_edge_ns)) begin
        lose();
      end
      perform = request_sync && !done;
      done_next = request_sync && (done || perform);
      if (perform && held_write && held_addr == CONTROL) begin
        if (flushing) begin
          enable_known = 0;
        end else begin
          enable = held_wdata[0];
        end
      end
      request_sync = request_meta;
      request_meta = pending;
      if (done_next != done) begin
        done = done_next;
        done_change_ns = clk_edge_ns;
        if (same_instant(reg_edge_ns, clk_edge_ns)) begin
          lose();
        end
      end
    end
    if (!core_side_known) begin
      enable_known = 0;
    end
    if (rst_n) begin
      core_sync = core_meta;
      core_meta = 1;
    end

    // prim_ready is registered: high after an edge at which CONTROL.enable was 1, or after which the
    // next beat is the second or third of a primitive, and the queue had room
    in_primitive = taken % 3 != 0;
    expect_ready = active && (enable_before || in_primitive);
    if (in_primitive) begin
      expect_known = core_known && (!active || taken <= ROOM_BEATS);
    end else begin
      expect_known = core_known && (!active || enable_known_before && (!enable_before || taken <= ROOM_BEATS));
    end
    state = active ? "runs" : "is in reset";
    #(skew_ns);
    // a reset asserted since the edge has cleared prim_ready already
    if (expect_known && rst_fall_ns < edge_ns) begin
      ready_checks++;
      if (prim_ready !== expect_ready) begin
        report($sformatf("prim_ready %b where the core %s, CONTROL.enable was %b at the edge before and %0d beats of a primitive were taken", prim_ready, state, enable_before, taken % 3));
      end
    end
    take_next = prim_valid && prim_ready;
  end

  // port clock: request held, completion synchronized, acknowledge three edges after the data
  always @(posedge reg_clk) begin
    bit active;
    bit running;
    bit request;
    bit write;
    logic [7:0] addr;
    logic [31:0] wdata;
    bit start;
    bit done_valid;
    bit acknowledge;
    bit next_ack;
    bit was_ack;
    bit was_flushing;
    bit was_known;
    real was_change_ns;
    logic port_ack;
    reg_edge_ns = $realtime;
    request = reg_req;
    write = reg_write;
    addr = reg_addr;
    wdata = reg_wdata;
    active = port_sync;
    running = running_sync;
    if (same_instant(reg_rst_rise_ns, reg_edge_ns)) begin
      port_known = 0;
    end
    if (same_instant(rst_rise_ns, reg_edge_ns)) begin
      running_known = 0;
    end
    if (!port_known || !running_known || !core_side_known) begin
      port_side_known = 0;
    end
    if (same_instant(done_change_ns, reg_edge_ns)) begin
      lose();
    end

    // the whole edge at once, pending and acknowledge taken as early as they can be
    start = active && request && !ack && !pending && !done_sync;
    done_valid = active && pending && done_sync && running;
    acknowledge = done_valid && done_seen == 3;
    next_ack = acknowledge || (ack && request);
    was_ack = ack;
    was_flushing = flushing;
    was_known = port_side_known;
    was_change_ns = pending_change_ns;
    if (active) begin
      if (start) begin
        held_write = write;
        held_addr = addr;
        held_wdata = wdata;
        flushing = write && ((addr == CONTROL && wdata[1]) || addr == FRAME_BASE);
      end
      if (start || acknowledge) begin
        pending = start;
        pending_change_ns = reg_edge_ns;
        if (same_instant(clk_edge_ns, reg_edge_ns)) begin
          lose();
        end
      end
      done_seen = !done_valid ? 0 : (done_seen != 3 ? done_seen + 1 : 3);
      ack = next_ack;
      done_sync = done_meta;
      done_meta = done;
    end
    if (reg_rst_n) begin
      port_sync = port_meta;
      port_meta = 1;
    end
    if (rst_n) begin
      running_sync = running_meta;
      running_meta = 1;
    end

    #(SAME_NS);
    port_ack = reg_ack;
    if (reg_rst_fall_ns >= reg_edge_ns) begin
      lose();
    end
    if (was_known && port_side_known) begin
      // a write that starts a flush may wait for the flush before it, so its acknowledge has only an earliest edge
      if (was_flushing && acknowledge && port_ack !== 1'b1) begin
        pending = 1;
        pending_change_ns = was_change_ns;
        ack = 0;
        next_ack = 0;
      end
      if (port_ack !== next_ack) begin
        report($sformatf("reg_ack %b where the register port section gives %b (request %b, completion seen on %0d edges)", port_ack, next_ack, request, done_seen));
        lose();
      end else if (next_ack && !was_ack) begin
        if (was_flushing) begin
          bounded_acks++;
          if (held_write && held_addr == CONTROL) begin
            enable = held_wdata[0];
            enable_known = core_side_known;
          end
        end else begin
          exact_acks++;
        end
      end
    end else if (port_ack === 1'b1 && !was_ack && core_known && port_known && running_known && active && running && core_sync) begin
      // back in step: the access was performed, and its completion held for the last four edges
      pending = 0;
      pending_change_ns = reg_edge_ns;
      ack = 1;
      done_seen = 3;
      done_meta = 1;
      done_sync = 1;
      done = 1;
      request_meta = 1;
      request_sync = 1;
      flushing = 0;
      held_write = write;
      held_addr = addr;
      held_wdata = wdata;
      port_side_known = 1;
      core_side_known = 1;
      if (write && addr == CONTROL) begin
        enable = wdata[0];
        enable_known = 1;
      end
      if (same_instant(clk_edge_ns, reg_edge_ns)) begin
        lose();
      end
    end else begin
      ack = port_ack === 1'b1;
    end
  end

endmodule
