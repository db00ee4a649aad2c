`timescale 1ns/1ps

module memory_model import bench_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  var real     skew_ns,
  input  longint      cycle,
  input  logic        rd_req_valid,
  output logic        rd_req_ready,
  input  logic [23:0] rd_req_addr,
  output logic        rd_data_valid,
  input  logic        rd_data_ready,
  output logic [63:0] rd_data,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [23:0] wr_addr,
  input  logic [63:0] wr_data
);

  logic [63:0] words [logic [23:0]];
  longint unsigned seed;
  logic [63:0] random_state;

  int rd_ready_percent;
  int rd_gap_percent;
  int wr_ready_percent;
  int latency_min;
  int latency_max;
  bit stall_reads;
  bit stall_writes;

  logic [63:0] return_data [$];
  longint return_due [$];

  bit sampled_rd_req;
  bit sampled_rd_data;
  bit sampled_wr;
  logic [23:0] sampled_rd_addr;
  logic [23:0] sampled_wr_addr;
  logic [63:0] sampled_wr_data;
  bit reset_seen;

  longint reads;
  longint writes;
  longint dropped_reads;
  int errors;

  bit watch_armed;
  bit watch_hit;
  logic [23:0] watch_line;
  longint watch_cycle;

  logic [23:0] frozen_start [$];
  int frozen_count [$];

  initial begin
    seed = 0;
    random_state = seed_state(0, 1);
    rd_ready_percent = 100;
    rd_gap_percent = 0;
    wr_ready_percent = 100;
    latency_min = 4;
    latency_max = 4;
    stall_reads = 0;
    stall_writes = 0;
    sampled_rd_req = 0;
    sampled_rd_data = 0;
    sampled_wr = 0;
    sampled_rd_addr = '0;
    sampled_wr_addr = '0;
    sampled_wr_data = '0;
    reset_seen = 0;
    reads = 0;
    writes = 0;
    dropped_reads = 0;
    errors = 0;
    watch_armed = 0;
    watch_hit = 0;
    watch_line = '0;
    watch_cycle = 0;
    rd_req_ready = 0;
    rd_data_valid = 0;
    rd_data = '0;
    wr_ready = 0;
  end

  function automatic void configure(longint unsigned case_seed, longint unsigned run_seed);
    seed = case_seed;
    random_state = seed_state(run_seed, 2);
  endfunction

  function automatic void set_timing(int rd_ready, int rd_gap, int wr_ready, int lat_min, int lat_max);
    rd_ready_percent = rd_ready;
    rd_gap_percent = rd_gap;
    wr_ready_percent = wr_ready;
    latency_min = lat_min;
    latency_max = lat_max;
  endfunction

  function automatic logic [63:0] peek(logic [23:0] addr);
    if (words.exists(addr)) begin
      return words[addr];
    end
    return init_word(seed, addr);
  endfunction

  function automatic bit in_ranges(logic [23:0] addr);
    for (int i = 0; i < frozen_start.size(); i++) begin
      if (24'(addr - frozen_start[i]) < 24'(frozen_count[i])) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void freeze(logic [23:0] start, int count);
    frozen_start.push_back(start);
    frozen_count.push_back(count);
  endfunction

  // another agent's write, made while the block owes no read
  function automatic void store(logic [23:0] addr, logic [63:0] value);
    if (return_data.size() > 0 || sampled_rd_req || sampled_wr) begin
      $display("ERROR memory: word %06h stored while the block has a transfer under way", addr);
      errors++;
    end
    words[addr] = value;
  endfunction

  function automatic void watch(logic [23:0] line_addr);
    watch_armed = 1;
    watch_hit = 0;
    watch_line = line_addr;
  endfunction

  function automatic int pending_reads();
    return return_data.size();
  endfunction

  // the controller belongs to the core reset domain: a reset drops the data still owed
  always @(negedge rst_n) begin
    reset_seen = 1;
    dropped_reads += return_data.size();
    return_data.delete();
    return_due.delete();
    rd_data_valid = 0;
  end

  // sampled and driven off the edge, so that gated clocks inside the block see settled inputs
  always @(posedge clk) begin
    #(skew_ns);

    if (!rst_n || reset_seen) begin
      return_data.delete();
      return_due.delete();
      rd_data_valid = 0;
    end else begin
      if (sampled_rd_req) begin
        logic [63:0] value;
        int latency;
        value = peek(sampled_rd_addr);
        latency = latency_min + random_below(random_state, latency_max - latency_min + 1);
        return_data.push_back(value);
        if (return_due.size() > 0 && return_due[$] >= cycle + latency) begin
          return_due.push_back(return_due[$] + 1);
        end else begin
          return_due.push_back(cycle + latency);
        end
        reads++;
        if (watch_armed && (sampled_rd_addr - watch_line) <= 24'd12 && sampled_rd_addr[1:0] == watch_line[1:0]) begin
          watch_armed = 0;
          watch_hit = 1;
          watch_cycle = cycle;
        end
      end

      // a read accepted on the same edge as a write to its address still sees the old word
      if (sampled_wr) begin
        if (in_ranges(sampled_wr_addr)) begin
          $display("ERROR memory: write to %06h, a region left by a reset", sampled_wr_addr);
          errors++;
        end
        words[sampled_wr_addr] = sampled_wr_data;
        writes++;
      end

      if (sampled_rd_data) begin
        void'(return_data.pop_front());
        void'(return_due.pop_front());
        rd_data_valid = 0;
      end

      if (!rd_data_valid && return_data.size() > 0 && return_due[0] <= cycle && !random_percent(random_state, rd_gap_percent)) begin
        rd_data_valid = 1;
        rd_data = return_data[0];
      end
    end

    rd_req_ready = !stall_reads && random_percent(random_state, rd_ready_percent);
    wr_ready = !stall_writes && random_percent(random_state, wr_ready_percent);

    reset_seen = 0;
    sampled_rd_req = rst_n && rd_req_valid && rd_req_ready;
    sampled_rd_addr = rd_req_addr;
    sampled_rd_data = rst_n && rd_data_valid && rd_data_ready;
    sampled_wr = rst_n && wr_valid && wr_ready;
    sampled_wr_addr = wr_addr;
    sampled_wr_data = wr_data;
  end

endmodule
