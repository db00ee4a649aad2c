`timescale 1ns/1ps

module port_checker (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  var real     skew_ns,
  input  var real     reg_skew_ns,
  input  logic        accept_blocked,
  input  logic        prim_valid,
  input  logic        prim_ready,
  input  logic        mem_rd_req_valid,
  input  logic        mem_rd_req_ready,
  input  logic [23:0] mem_rd_req_addr,
  input  logic        mem_rd_data_valid,
  input  logic        mem_rd_data_ready,
  input  logic        mem_wr_valid,
  input  logic        mem_wr_ready,
  input  logic [23:0] mem_wr_addr,
  input  logic [63:0] mem_wr_data,
  input  logic        reg_req,
  input  logic        reg_ack,
  input  logic        reg_write,
  input  logic [31:0] reg_rdata,
  input  logic [15:0] scan_out
);

  // no acknowledge may rise on a port clock edge that finds the core reset asserted, not even
  // for an access the core finished just before it
  localparam int ACK_GRACE = 0;

  int errors;
  bit core_reset_done;
  bit reg_reset_done;
  bit core_reset_seen;
  bit reg_reset_seen;
  int core_reset_age;
  longint clk_edges;
  longint reg_clk_edges;

  bit held_rd_req;
  logic [23:0] held_rd_addr;
  bit held_wr;
  logic [23:0] held_wr_addr;
  logic [63:0] held_wr_data;

  int beat_phase;

  bit last_req;
  bit last_ack;
  bit last_write;
  logic [31:0] last_rdata;

  initial begin
    errors = 0;
    core_reset_done = 0;
    reg_reset_done = 0;
    core_reset_seen = 0;
    reg_reset_seen = 0;
    core_reset_age = ACK_GRACE;
    clk_edges = 0;
    reg_clk_edges = 0;
    held_rd_req = 0;
    held_rd_addr = '0;
    held_wr = 0;
    held_wr_addr = '0;
    held_wr_data = '0;
    beat_phase = 0;
    last_req = 0;
    last_ack = 0;
    last_write = 0;
    last_rdata = '0;
  end

  function automatic void report(string message);
    $display("ERROR %0t ps: %s", $time, message);
    errors++;
  endfunction

  function automatic void check_core_quiet(string when);
    if (prim_ready !== 1'b0 || mem_rd_req_valid !== 1'b0 || mem_wr_valid !== 1'b0 || mem_rd_data_ready !== 1'b0) begin
      report($sformatf("core port active %s (prim_ready %b rd_req_valid %b wr_valid %b rd_data_ready %b)", when, prim_ready, mem_rd_req_valid, mem_wr_valid, mem_rd_data_ready));
    end
  endfunction

  function automatic void check_reg_quiet(string when);
    if (reg_ack !== 1'b0 || reg_rdata !== 32'b0) begin
      report($sformatf("register port active %s (ack %b rdata %08h)", when, reg_ack, reg_rdata));
    end
  endfunction

  // a simulator that starts from random state may hold the synchronized reset low already, and
  // then a register sees no reset edge before its first clock; the first reset is therefore
  // judged at clock edges only. In test mode the port drives the reset directly, so every
  // reset is judged before the next clock edge
  always @(negedge rst_n) begin
    bit armed;
    longint edges_before;
    armed = core_reset_seen || test_mode;
    core_reset_seen = 1;
    core_reset_age = 0;
    beat_phase = 0;
    edges_before = clk_edges;
    #0.001;
    if (armed && !rst_n && clk_edges == edges_before) begin
      check_core_quiet("after core reset is asserted, before the next clk edge");
    end
  end

  // the register port runs on reg_clk, and on clk in test mode
  always @(negedge reg_rst_n) begin
    bit armed;
    longint edges_before;
    armed = reg_reset_seen || test_mode;
    reg_reset_seen = 1;
    edges_before = test_mode ? clk_edges : reg_clk_edges;
    #0.001;
    if (armed && !reg_rst_n && (test_mode ? clk_edges : reg_clk_edges) == edges_before) begin
      check_reg_quiet("after port reset is asserted, before the next edge of its clock");
    end
  end

  always @(posedge clk) begin
    clk_edges++;
  end

  always @(posedge reg_clk) begin
    reg_clk_edges++;
  end

  always @(posedge clk) begin
    #(skew_ns);
    if (!rst_n) begin
      check_core_quiet("while core reset is low");
      core_reset_done = 0;
      held_rd_req = 0;
      held_wr = 0;
      beat_phase = 0;
    end else begin
      if (core_reset_seen) begin
        core_reset_done = 1;
      end
      // transfers are not judged in test mode, where the scan enables may shift the port registers
      if (core_reset_done && !test_mode) begin
        if ($isunknown({prim_ready, mem_rd_req_valid, mem_wr_valid, mem_rd_data_ready})) begin
          report("unknown control output on the core ports");
        end
        if (held_rd_req && !(mem_rd_req_valid && mem_rd_req_addr == held_rd_addr)) begin
          report("read request withdrawn or changed before it was accepted");
        end
        if (held_wr && !(mem_wr_valid && mem_wr_addr == held_wr_addr && mem_wr_data == held_wr_data)) begin
          report("write withdrawn or changed before it was accepted");
        end
        if (mem_rd_req_valid && mem_wr_valid && mem_rd_req_addr == mem_wr_addr) begin
          report($sformatf("read of %06h requested while its write is not yet taken", mem_rd_req_addr));
        end
        // with enable 0 only the second and third beats of a primitive begun before are taken
        if (accept_blocked && prim_valid && prim_ready && beat_phase == 0) begin
          report("first beat of a primitive accepted while CONTROL.enable is 0");
        end
      end
      if (prim_valid && prim_ready) begin
        beat_phase = (beat_phase + 1) % 3;
      end
      held_rd_req = mem_rd_req_valid && !mem_rd_req_ready;
      held_rd_addr = mem_rd_req_addr;
      held_wr = mem_wr_valid && !mem_wr_ready;
      held_wr_addr = mem_wr_addr;
      held_wr_data = mem_wr_data;
    end
  end

  always @(posedge reg_clk) begin
    bit core_in_reset;
    core_in_reset = !rst_n;
    #(reg_skew_ns);
    if (!reg_rst_n) begin
      check_reg_quiet("while port reset is low");
      reg_reset_done = 0;
      last_req = 0;
      last_ack = 0;
    end else begin
      if (reg_reset_seen) begin
        reg_reset_done = 1;
      end
      if (reg_reset_done) begin
        if ($isunknown({reg_ack})) begin
          report("unknown acknowledge on the register port");
        end
        if (reg_ack && !last_ack && !last_req) begin
          report("acknowledge without a request");
        end
        if (reg_ack && !last_ack && core_in_reset && core_reset_age >= ACK_GRACE) begin
          report("acknowledge while the core is in reset");
        end
        if (!reg_ack && last_ack && last_req) begin
          report("acknowledge dropped before the request");
        end
        if (reg_ack && last_ack && last_req && !last_write && reg_rdata != last_rdata) begin
          report("read data changed while acknowledged");
        end
        if (scan_out !== 16'b0) begin
          report("scan_out not constant in functional mode");
        end
      end
      if (core_reset_age < ACK_GRACE) begin
        core_reset_age++;
      end
      last_req = reg_req;
      last_ack = reg_ack;
      last_write = reg_write;
      last_rdata = reg_rdata;
    end
  end

endmodule
