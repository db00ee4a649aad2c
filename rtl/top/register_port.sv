module register_port import raster_pkg::*; (
  // register-port domain
  input  logic              reg_clk,
  input  logic              reg_rst_n,
  input  logic              reg_req,
  output logic              reg_ack,
  input  logic              reg_write,
  input  logic [7:0]        reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic [31:0]       reg_rdata,
  input  logic              core_reset_n,
  input  logic              test_mode,
  // core domain
  input  logic              clk,
  input  logic              rst_n,
  input  logic              queue_empty,
  input  logic              dist_idle,
  input  logic              fill_evict_idle,
  input  logic [SLICES-1:0] slice_busy,
  input  logic              flush_pending,
  input  logic              prim_count_inc,
  input  logic [4:0]        pixel_count_inc,
  input  logic [2:0]        miss_count_inc,
  output logic              ctrl_enable,
  output logic [ADDR_W-1:0] frame_base_written,
  output logic              flush_start,
  output logic              base_write
);

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] FRAME_BASE = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] PRIM_COUNT = 8'h0C;
  localparam logic [7:0] PIXEL_COUNT = 8'h10;
  localparam logic [7:0] MISS_COUNT = 8'h14;
  localparam logic [7:0] ID = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'h5C4B_0001;

  // One tie cell for each bit of the ID, kept through synthesis and layout, so that a later
  // revision can change the value in metal alone.
  logic [31:0] id_value;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_id_bit
    tie_cell #(
      .VALUE (ID_VALUE[bit_index])
    ) u_tie (
      .value (id_value[bit_index])
    );
  end

  // register-port side: hold the access, hand it to the core, acknowledge its result.
  // A core reset clears done and the read data together, and a done already on its way through
  // the synchronizer would then acknowledge cleared data. The data is taken when done arrives and
  // acknowledged only once done is seen sampled a cycle after that; a done that falls sooner
  // is dropped, and the access is performed again after the reset
  logic        pending;
  logic        done_sync;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [ADDR_W-1:0] held_wdata;
  logic [31:0] core_rdata;
  logic [1:0]  done_seen;
  logic        start;

  assign start = reg_req & ~reg_ack & ~pending & ~done_sync;

  // The core's reset pin, asserted here at once and released two edges later, so no acknowledge
  // rises while the core is in reset. A done that crossed just before the reset would otherwise
  // acknowledge an access the reset has undone; the access stays pending and is performed again.
  logic core_running;
  logic done_valid;

  reset_sync u_core_running (
    .clk       (reg_clk),
    .rst_n_in  (core_reset_n),
    .test_mode (test_mode),
    .rst_n_out (core_running)
  );

  assign done_valid = pending & done_sync & core_running;

  // The held access has no reset. The core reads it whenever its synchronized request is high,
  // which outlasts pending by two clk edges, so a register-port reset must not change it under
  // the core; pending alone qualifies it.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata[ADDR_W-1:0];
    end
  end

  // core_running can fall at the acknowledge edge, so the pending flop and reg_ack may disagree
  // there. reg_ack decides: pending is also cleared on the edge after reg_ack is seen high, long
  // before a core reset of its minimum length ends.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      pending <= 1'b0;
      done_seen <= '0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (start) begin
        pending <= 1'b1;
      end else if ((done_valid & (done_seen == 2'd3)) | reg_ack) begin
        pending <= 1'b0;
      end
      if (!done_valid) begin
        done_seen <= '0;
      end else if (done_seen != 2'd3) begin
        done_seen <= done_seen + 2'd1;
      end
      if (done_valid & (done_seen == 2'd0)) begin
        reg_rdata <= core_rdata;
      end
      if (done_valid & (done_seen == 2'd3)) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // core side: the held access is stable while the synchronized request is high
  logic request_sync;
  logic done;
  logic flushing_write;
  logic stall;
  logic perform;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pending),
    .q     (request_sync)
  );

  sync_2ff u_done_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (done),
    .q     (done_sync)
  );

  // a write that starts a flush waits until the flush before it has ended
  assign flushing_write = held_write & (((held_addr == CONTROL) & held_wdata[1]) | (held_addr == FRAME_BASE));
  assign stall = flushing_write & (flush_pending | flush_start);
  assign perform = request_sync & ~done & ~stall;

  // counters
  logic [31:0] prim_count;
  logic [31:0] pixel_count;
  logic [31:0] miss_count;

  event_counter #(
    .INCREMENT_W (1)
  ) u_prim_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (prim_count_inc),
    .value     (prim_count)
  );

  event_counter #(
    .INCREMENT_W (5)
  ) u_pixel_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (pixel_count_inc),
    .value     (pixel_count)
  );

  event_counter #(
    .INCREMENT_W (3)
  ) u_miss_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (miss_count_inc),
    .value     (miss_count)
  );

  // read data
  logic        busy;
  logic [31:0] read_value;

  assign busy = ~queue_empty | ~dist_idle | ~fill_evict_idle | flush_pending | (|slice_busy);

  always_comb begin
    case (held_addr)
      CONTROL: read_value = {31'b0, ctrl_enable};
      FRAME_BASE: read_value = {8'b0, frame_base_written};
      STATUS: read_value = {29'b0, queue_empty, flush_pending, busy};
      PRIM_COUNT: read_value = prim_count;
      PIXEL_COUNT: read_value = pixel_count;
      MISS_COUNT: read_value = miss_count;
      ID: read_value = id_value;
      default: read_value = '0;
    endcase
  end

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      core_rdata <= '0;
      ctrl_enable <= 1'b0;
      frame_base_written <= '0;
      flush_start <= 1'b0;
      base_write <= 1'b0;
    end else begin
      if (!request_sync) begin
        done <= 1'b0;
      end else if (perform) begin
        done <= 1'b1;
      end
      if (perform) begin
        core_rdata <= read_value;
      end
      if (perform & held_write & (held_addr == CONTROL)) begin
        ctrl_enable <= held_wdata[0];
      end
      if (perform & held_write & (held_addr == FRAME_BASE)) begin
        frame_base_written <= held_wdata;
      end
      flush_start <= perform & flushing_write;
      base_write <= perform & held_write & (held_addr == FRAME_BASE);
    end
  end

endmodule
