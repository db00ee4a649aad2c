module prim_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        prim_valid,
  output logic        prim_ready,
  input  logic [63:0] prim_data,
  output logic        q_valid,
  input  logic        q_ready,
  output logic [63:0] q_data,
  input  logic        flush_mark,
  input  logic        flush_hold,
  output logic        flush_point_reached,
  output logic        queue_empty
);

  localparam int OUT_DEPTH = 4;

  // input stage
  logic        stage_valid;
  logic [63:0] stage_data;
  logic        accept;

  assign accept = prim_valid & prim_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_data <= '0;
    end else begin
      stage_valid <= accept;
      if (accept) begin
        stage_data <= prim_data;
      end
    end
  end

  // queue memory, written from the input stage
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic        read_issue;
  logic [7:0]  read_address;
  logic        read_enable;
  logic [63:0] read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (stage_valid) begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  sram_2p_256x32 u_queue_low (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_address),
    .read_data    (read_word[31:0]),
    .write_enable (stage_valid),
    .write_addr   (write_pointer[7:0]),
    .write_data   (stage_data[31:0]),
    .write_mask   ({32{1'b1}})
  );

  sram_2p_256x32 u_queue_high (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_address),
    .read_data    (read_word[63:32]),
    .write_enable (stage_valid),
    .write_addr   (write_pointer[7:0]),
    .write_data   (stage_data[63:32]),
    .write_mask   ({32{1'b1}})
  );

  // room: prim_valid arrives late in the cycle, so the ready for the next cycle assumes a beat is taken now
  logic [8:0] stored;
  logic [8:0] stored_next;
  logic [1:0] beat_phase;
  logic [1:0] phase_next;

  assign stored = write_pointer - read_pointer;
  assign stored_next = stored + 9'(stage_valid) - 9'(read_issue);

  // A disable stops acceptance at the next header. The rest of a primitive partly transferred is
  // taken whatever enable holds, so a flush marked inside it can reach its flush point.
  always_comb begin
    phase_next = beat_phase;
    if (accept) begin
      phase_next = (beat_phase == 2'd2) ? 2'd0 : beat_phase + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prim_ready <= 1'b0;
    end else begin
      prim_ready <= (enable | (phase_next != 2'd0)) & (stored_next <= 9'd254);
    end
  end

  // read pipeline: address register, macro read, output register at the pins
  logic [OUT_DEPTH-1:0] out_filled;
  logic                 read_done;
  logic                 word_valid;
  logic [63:0]          word_data;
  logic                 out_pop;
  logic [2:0]           in_flight;
  logic [2:0]           out_count;

  always_comb begin
    out_count = '0;
    for (int i = 0; i < OUT_DEPTH; i++) begin
      out_count = out_count + {2'b0, out_filled[i]};
    end
  end

  assign in_flight = {2'b0, read_enable} + {2'b0, read_done} + {2'b0, word_valid};
  assign read_issue = (write_pointer != read_pointer) & ((in_flight + out_count) < 3'(OUT_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_enable <= 1'b0;
      read_address <= '0;
      read_done <= 1'b0;
      word_valid <= 1'b0;
      word_data <= '0;
    end else begin
      read_enable <= read_issue;
      if (read_issue) begin
        read_address <= read_pointer[7:0];
        read_pointer <= read_pointer + 9'd1;
      end
      read_done <= read_enable;
      word_valid <= read_done;
      word_data <= read_word;
    end
  end

  sync_fifo #(
    .WIDTH (64),
    .DEPTH (OUT_DEPTH)
  ) u_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (word_valid),
    .push_data (word_data),
    .pop       (out_pop),
    .filled    (out_filled),
    .head_data (q_data)
  );

  // flush point: beats that must reach edge setup before the hold applies. The mark counts the
  // beats taken up to the cycle before it, so that prim_valid stays off the counting logic
  logic [8:0] queued;
  logic [8:0] queued_now;
  logic [8:0] to_release;
  logic [8:0] beats_missing;
  logic       blocked;

  assign blocked = flush_hold & (to_release == '0);
  assign q_valid = out_filled[0] & ~blocked;
  assign out_pop = q_valid & q_ready;
  assign queued_now = queued + 9'(stage_valid) - 9'(out_pop);

  // a flush also covers the rest of a primitive whose first beats are already in
  always_comb begin
    case (beat_phase)
      2'd1: beats_missing = 9'd2;
      2'd2: beats_missing = 9'd1;
      default: beats_missing = 9'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_phase <= '0;
      queued <= '0;
      to_release <= '0;
    end else begin
      beat_phase <= phase_next;
      queued <= queued_now;
      if (flush_mark) begin
        to_release <= queued_now + beats_missing;
      end else if (out_pop & (to_release != '0)) begin
        to_release <= to_release - 9'd1;
      end
    end
  end

  assign flush_point_reached = blocked;
  assign queue_empty = (queued == '0) & ~stage_valid;

endmodule
