module fill_evict import raster_pkg::*; (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [ADDR_W-1:0]              frame_base,
  // slices
  input  logic [SLICES-1:0]              fill_req_valid,
  output logic [SLICES-1:0]              fill_req_ready,
  input  logic [SLICES-1:0][ROW_W-1:0]   fill_req_y,
  input  logic [SLICES-1:0][LINE_W-1:0]  fill_req_line,
  output logic [SLICES-1:0]              fill_valid,
  input  logic [SLICES-1:0]              fill_ready,
  output logic [SLICES-1:0][63:0]        fill_data,
  input  logic [SLICES-1:0]              evict_valid,
  output logic [SLICES-1:0]              evict_ready,
  input  logic [SLICES-1:0][ROW_W-1:0]   evict_y,
  input  logic [SLICES-1:0][LINE_W-1:0]  evict_line,
  input  logic [SLICES-1:0][1:0]         evict_word,
  input  logic [SLICES-1:0][63:0]        evict_data,
  // memory controller
  output logic                           mem_rd_req_valid,
  input  logic                           mem_rd_req_ready,
  output logic [ADDR_W-1:0]              mem_rd_req_addr,
  input  logic                           mem_rd_data_valid,
  output logic                           mem_rd_data_ready,
  input  logic [63:0]                    mem_rd_data,
  output logic                           mem_wr_valid,
  input  logic                           mem_wr_ready,
  output logic [ADDR_W-1:0]              mem_wr_addr,
  output logic [63:0]                    mem_wr_data,
  // status
  output logic                           fill_evict_idle,
  output logic [2:0]                     miss_count_inc
);

  localparam int SLOT_W = 4;
  localparam int SLOTS = 1 << SLOT_W;
  localparam int WRITE_DEPTH = 4;
  localparam int LINE_ID_W = 2 + ROW_W + LINE_W;

  // slot phase of the band; slices 0 and 2 enter on even phases, 1 and 3 on odd ones.
  // The unit's clock gate takes its idle term through a register, so the clock passes one more edge
  // after the unit falls idle. On such an edge (the unit idle, no slice request and the read port
  // open) the phase, the ports' readies and the check turn hold, so the slots keep the alignment
  // that a gate closed on that edge would have left; nothing else in the unit changes on it but
  // data that no valid qualifies
  logic [1:0] phase;
  logic       edge_live;

  assign edge_live = ~(fill_evict_idle & ~(|fill_req_valid) & ~(|evict_valid) & mem_rd_data_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (edge_live) begin
      phase <= phase + 2'd1;
    end
  end

  // band from west to east: evicted words and fill requests, one entry a cycle
  logic [SLICES:0]                 chain_valid;
  logic [SLICES:0]                 chain_request;
  logic [SLICES:0][1:0]            chain_slice;
  logic [SLICES:0][1:0]            chain_word;
  logic [SLICES:0][ROW_W-1:0]      chain_y;
  logic [SLICES:0][LINE_W-1:0]     chain_line;
  logic [SLICES:0][63:0]           chain_data;
  logic [SLICES-1:0]               new_line_ready;
  logic [SLICES-1:0]               port_idle;
  logic                            evict_room;

  assign chain_valid[0] = 1'b0;
  assign chain_request[0] = 1'b0;
  assign chain_slice[0] = '0;
  assign chain_word[0] = '0;
  assign chain_y[0] = '0;
  assign chain_line[0] = '0;
  assign chain_data[0] = '0;

  // band from east to west: fill words
  logic [SLICES:0]                 fill_word_valid;
  logic [SLICES:0][1:0]            fill_word_slice;
  logic [SLICES:0][63:0]           fill_word_data;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    fill_evict_port #(
      .SLICE (s)
    ) u_port (
      .clk            (clk),
      .rst_n          (rst_n),
      .fill_req_valid (fill_req_valid[s]),
      .fill_req_ready (fill_req_ready[s]),
      .fill_req_y     (fill_req_y[s]),
      .fill_req_line  (fill_req_line[s]),
      .evict_valid    (evict_valid[s]),
      .evict_ready    (evict_ready[s]),
      .evict_y        (evict_y[s]),
      .evict_line     (evict_line[s]),
      .evict_word     (evict_word[s]),
      .evict_data     (evict_data[s]),
      .slot_next      (phase == 2'(2 * s + 2)),
      .edge_live      (edge_live),
      .evict_room     (evict_room),
      .new_line_ready (new_line_ready[s]),
      .up_valid       (chain_valid[s]),
      .up_request     (chain_request[s]),
      .up_slice       (chain_slice[s]),
      .up_word        (chain_word[s]),
      .up_y           (chain_y[s]),
      .up_line        (chain_line[s]),
      .up_data        (chain_data[s]),
      .entry_valid    (chain_valid[s + 1]),
      .entry_request  (chain_request[s + 1]),
      .entry_slice    (chain_slice[s + 1]),
      .entry_word     (chain_word[s + 1]),
      .entry_y        (chain_y[s + 1]),
      .entry_line     (chain_line[s + 1]),
      .entry_data     (chain_data[s + 1]),
      .idle           (port_idle[s])
    );

    band_register #(
      .SLICE (s)
    ) u_band (
      .clk            (clk),
      .rst_n          (rst_n),
      .word_valid_in  (fill_word_valid[s + 1]),
      .word_slice_in  (fill_word_slice[s + 1]),
      .word_data_in   (fill_word_data[s + 1]),
      .fill_valid     (fill_valid[s]),
      .fill_data      (fill_word_data[s]),
      .word_valid_out (fill_word_valid[s]),
      .word_slice_out (fill_word_slice[s])
    );

    assign fill_data[s] = fill_word_data[s];
  end

  // entries leaving the band at its east end
  logic arrive_word;
  logic arrive_request;
  logic allocate;

  assign arrive_word = chain_valid[SLICES] & ~chain_request[SLICES];
  assign arrive_request = chain_valid[SLICES] & chain_request[SLICES];
  assign allocate = arrive_word & (chain_word[SLICES] == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_count_inc <= '0;
    end else begin
      miss_count_inc <= 3'(arrive_request);
    end
  end

  // evict buffer write register at the macro pins
  logic [SLOTS-1:0]                slot_valid;
  logic [SLOTS-1:0]                slot_complete;
  logic [SLOTS-1:0][LINE_ID_W-1:0] slot_line;
  logic [SLOT_W-1:0]               alloc_slot;
  logic [SLICES-1:0][SLOT_W-1:0]   open_slot;
  logic [SLOT_W:0]                 slots_held;
  logic                            write_valid;
  logic [SLOT_W-1:0]               write_slot;
  logic [1:0]                      write_index;
  logic [63:0]                     write_data;
  logic                            release_slot;
  logic [SLOT_W-1:0]               free_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_slot <= '0;
      write_index <= '0;
      write_data <= '0;
      alloc_slot <= '0;
      open_slot <= '0;
    end else begin
      write_valid <= arrive_word;
      write_slot <= allocate ? alloc_slot : open_slot[chain_slice[SLICES]];
      write_index <= chain_word[SLICES];
      write_data <= chain_data[SLICES];
      if (allocate) begin
        alloc_slot <= alloc_slot + 1'b1;
        open_slot[chain_slice[SLICES]] <= alloc_slot;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_complete <= '0;
      slot_line <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (allocate & (alloc_slot == SLOT_W'(i))) begin
          slot_valid[i] <= 1'b1;
          slot_complete[i] <= 1'b0;
          slot_line[i] <= {chain_slice[SLICES], chain_y[SLICES], chain_line[SLICES]};
        end else begin
          if (release_slot & (free_slot == SLOT_W'(i))) begin
            slot_valid[i] <= 1'b0;
          end
          if (write_valid & (write_index == 2'd3) & (write_slot == SLOT_W'(i))) begin
            slot_complete[i] <= 1'b1;
          end
        end
      end
    end
  end

  // room for the first word of a line: slots held, first words still on the band, ports that
  // may take one in this cycle, and the two that this cycle's readies may open
  logic [SLOT_W:0]   lines_coming;
  logic [SLICES:1]   first_word_on_band;

  always_comb begin
    lines_coming = '0;
    for (int s = 1; s <= SLICES; s++) begin
      first_word_on_band[s] = chain_valid[s] & ~chain_request[s] & (chain_word[s] == 2'd0);
      lines_coming = lines_coming + (SLOT_W + 1)'(first_word_on_band[s]);
    end
    for (int s = 0; s < SLICES; s++) begin
      lines_coming = lines_coming + (SLOT_W + 1)'(new_line_ready[s]);
    end
  end

  assign evict_room = (slots_held + lines_coming) <= (SLOT_W + 1)'(SLOTS - 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots_held <= '0;
    end else begin
      slots_held <= slots_held + (SLOT_W + 1)'(allocate) - (SLOT_W + 1)'(release_slot);
    end
  end

  logic [7:0]  evict_read_address;
  logic        evict_read_enable;
  logic [63:0] evict_read_word;

  sram_2p_256x32 u_evict_low (
    .clk          (clk),
    .read_enable  (evict_read_enable),
    .read_addr    (evict_read_address),
    .read_data    (evict_read_word[31:0]),
    .write_enable (write_valid),
    .write_addr   (8'({write_slot, write_index})),
    .write_data   (write_data[31:0]),
    .write_mask   ({32{1'b1}})
  );

  sram_2p_256x32 u_evict_high (
    .clk          (clk),
    .read_enable  (evict_read_enable),
    .read_addr    (evict_read_address),
    .read_data    (evict_read_word[63:32]),
    .write_enable (write_valid),
    .write_addr   (8'({write_slot, write_index})),
    .write_data   (write_data[63:32]),
    .write_mask   ({32{1'b1}})
  );

  // write-back: complete lines in the order they were taken
  logic [SLOT_W-1:0]      read_slot;
  logic [1:0]             read_index;
  logic                   read_issue;
  logic [1:0]             read_tag;
  logic                   read_done;
  logic [1:0]             done_tag;
  logic                   dout_valid;
  logic [1:0]             dout_tag;
  logic [63:0]            dout_data;
  logic [WRITE_DEPTH-1:0] write_filled;
  logic [2:0]             write_count;
  logic [2:0]             write_in_flight;
  logic [LINE_ID_W-1:0]   read_line;
  logic [10:0]            done_low;
  logic [ROW_W-1:0]       done_y;
  logic [ADDR_W-1:0]      dout_address;
  logic                   write_last;
  logic                   write_accept;

  always_comb begin
    write_count = '0;
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      write_count = write_count + 3'(write_filled[i]);
    end
  end

  assign write_in_flight = 3'(evict_read_enable) + 3'(read_done) + 3'(dout_valid);
  assign read_issue = slot_valid[read_slot] & slot_complete[read_slot] & ((write_in_flight + write_count) < 3'(WRITE_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= '0;
      read_index <= '0;
      evict_read_enable <= 1'b0;
      evict_read_address <= '0;
      read_tag <= '0;
      read_line <= '0;
      done_low <= '0;
      done_y <= '0;
      dout_address <= '0;
      read_done <= 1'b0;
      done_tag <= '0;
      dout_valid <= 1'b0;
      dout_tag <= '0;
      dout_data <= '0;
    end else begin
      evict_read_enable <= read_issue;
      if (read_issue) begin
        evict_read_address <= 8'({read_slot, read_index});
        read_tag <= read_index;
        read_line <= slot_line[read_slot];
        read_index <= read_index + 2'd1;
        if (read_index == 2'd3) begin
          read_slot <= read_slot + 1'b1;
        end
      end
      read_done <= evict_read_enable;
      done_tag <= read_tag;
      // word address = base + 1024 y + 16 line + 4 word + slice, low ten bits first
      done_low <= {1'b0, frame_base[9:0]} + 11'({read_line[LINE_W-1:0], read_tag, read_line[LINE_ID_W-1 -: 2]});
      done_y <= read_line[ROW_W+LINE_W-1:LINE_W];
      dout_valid <= read_done;
      dout_tag <= done_tag;
      dout_address <= {frame_base[ADDR_W-1:10] + 14'(done_y) + 14'(done_low[10]), done_low[9:0]};
      dout_data <= evict_read_word;
    end
  end

  sync_fifo #(
    .WIDTH (ADDR_W + 65),
    .DEPTH (WRITE_DEPTH)
  ) u_write_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (dout_valid),
    .push_data ({dout_tag == 2'd3, dout_address, dout_data}),
    .pop       (write_accept),
    .filled    (write_filled),
    .head_data ({write_last, mem_wr_addr, mem_wr_data})
  );

  assign mem_wr_valid = write_filled[0];
  assign write_accept = mem_wr_valid & mem_wr_ready;
  assign release_slot = write_accept & write_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_slot <= '0;
    end else if (release_slot) begin
      free_slot <= free_slot + 1'b1;
    end
  end

  // fill requests, at most one per slice
  logic [SLICES-1:0]              pending;
  logic [SLICES-1:0]              pending_clear;
  logic [SLICES-1:0][ROW_W-1:0]   pending_y;
  logic [SLICES-1:0][LINE_W-1:0]  pending_line;
  logic [SLICES-1:0][1:0]         pending_index;
  logic [SLICES-1:0][10:0]        pending_low;
  logic                           fresh;
  logic [1:0]                     fresh_slice;
  logic [1:0]                     check_turn;
  logic [1:0]                     check_slice;
  logic [LINE_ID_W-1:0]           check_line;
  logic                           check_hit;

  // a fill waits while its line is anywhere in the evict buffer, until memory took the last write.
  // A request is checked in the cycle after it arrives, and a waiting one again in its turn
  assign check_slice = fresh ? fresh_slice : check_turn;
  assign check_line = {check_slice, pending_y[check_slice], pending_line[check_slice]};

  always_comb begin
    check_hit = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      check_hit = check_hit | (slot_valid[i] & (slot_line[i] == check_line));
    end
  end

  logic [SLICES-1:0] eligible;
  logic [1:0]        round_robin;
  logic [1:0]        chosen;
  logic              choose;
  logic              next_valid;
  logic [1:0]        next_slice;
  logic [ROW_W-1:0]  next_y;
  logic [10:0]       next_low;
  logic              next_take;
  logic              next_load;

  assign eligible = pending & pending_clear;

  always_comb begin
    choose = 1'b0;
    chosen = round_robin;
    for (int k = SLICES - 1; k >= 0; k--) begin
      if (eligible[2'(round_robin + 2'(k))]) begin
        choose = 1'b1;
        chosen = 2'(round_robin + 2'(k));
      end
    end
  end

  // the next read waits in a register, so mem_rd_req_ready meets no address arithmetic; its
  // address is added in two parts, the low ten bits kept for each slice's next word
  assign next_take = next_valid & (~mem_rd_req_valid | mem_rd_req_ready);
  assign next_load = choose & (~next_valid | next_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      pending_clear <= '0;
      pending_y <= '0;
      pending_line <= '0;
      pending_index <= '0;
      pending_low <= '0;
      fresh <= 1'b0;
      fresh_slice <= '0;
      check_turn <= '0;
      round_robin <= '0;
      next_valid <= 1'b0;
      next_slice <= '0;
      next_y <= '0;
      next_low <= '0;
      mem_rd_req_valid <= 1'b0;
      mem_rd_req_addr <= '0;
    end else begin
      fresh <= arrive_request;
      fresh_slice <= chain_slice[SLICES];
      if (edge_live) begin
        check_turn <= check_turn + 2'd1;
      end
      if (pending[check_slice] & ~check_hit) begin
        pending_clear[check_slice] <= 1'b1;
      end
      if (arrive_request) begin
        pending[chain_slice[SLICES]] <= 1'b1;
        pending_clear[chain_slice[SLICES]] <= 1'b0;
        pending_y[chain_slice[SLICES]] <= chain_y[SLICES];
        pending_line[chain_slice[SLICES]] <= chain_line[SLICES];
        pending_index[chain_slice[SLICES]] <= '0;
        pending_low[chain_slice[SLICES]] <= {1'b0, frame_base[9:0]} + 11'({chain_line[SLICES], 2'b00, chain_slice[SLICES]});
      end
      if (next_load) begin
        round_robin <= chosen + 2'd1;
        next_slice <= chosen;
        next_y <= pending_y[chosen];
        next_low <= pending_low[chosen];
      end
      for (int s = 0; s < SLICES; s++) begin
        if (next_load & (chosen == 2'(s))) begin
          pending_index[s] <= pending_index[s] + 2'd1;
          pending_low[s] <= pending_low[s] + 11'd4;
          if (pending_index[s] == 2'd3) begin
            pending[s] <= 1'b0;
            pending_clear[s] <= 1'b0;
          end
        end
      end
      if (next_load) begin
        next_valid <= 1'b1;
      end else if (next_take) begin
        next_valid <= 1'b0;
      end
      if (next_take) begin
        mem_rd_req_valid <= 1'b1;
        mem_rd_req_addr <= {frame_base[ADDR_W-1:10] + 14'(next_y) + 14'(next_low[10]), next_low[9:0]};
      end else if (mem_rd_req_ready) begin
        mem_rd_req_valid <= 1'b0;
      end
    end
  end

  // owner of each read in flight, in request order; a slice has at most four
  logic [15:0] owner_filled;
  logic [1:0]  owner_head;
  logic        data_accept;

  assign data_accept = mem_rd_data_valid & mem_rd_data_ready;

  sync_fifo #(
    .WIDTH (2),
    .DEPTH (16)
  ) u_owner (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (next_take),
    .push_data (next_slice),
    .pop       (data_accept),
    .filled    (owner_filled),
    .head_data (owner_head)
  );

  // read data enters the band at the pins; the slices always take their words, so it is never held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_rd_data_ready <= 1'b0;
    end else begin
      mem_rd_data_ready <= 1'b1;
    end
  end

  assign fill_word_valid[SLICES] = data_accept;
  assign fill_word_slice[SLICES] = owner_head;
  assign fill_word_data[SLICES] = mem_rd_data;

  // idle: nothing queued, in flight or unanswered anywhere in the unit
  assign fill_evict_idle = (&port_idle) & ~(|chain_valid) & ~(|fill_word_valid[SLICES-1:0]) & ~(|fill_valid) & ~(|slot_valid) & ~write_valid & ~evict_read_enable & ~read_done & ~dout_valid & ~(|write_filled) & ~(|pending) & ~fresh & ~next_valid & ~mem_rd_req_valid & ~(|owner_filled) & (miss_count_inc == '0);

  no_slot_overrun: assert property (@(posedge clk) disable iff (!rst_n) ~allocate | ~slot_valid[alloc_slot]);
  owner_not_lost: assert property (@(posedge clk) disable iff (!rst_n) ~data_accept | owner_filled[0]);
  one_request_a_slice: assert property (@(posedge clk) disable iff (!rst_n) ~arrive_request | ~pending[chain_slice[SLICES]]);
  fill_word_taken: assert property (@(posedge clk) disable iff (!rst_n) (fill_valid & ~fill_ready) == '0);

endmodule
