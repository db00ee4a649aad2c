module fill_evict_port import raster_pkg::*; #(
  parameter int SLICE = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  // slice side
  input  logic              fill_req_valid,
  output logic              fill_req_ready,
  input  logic [ROW_W-1:0]  fill_req_y,
  input  logic [LINE_W-1:0] fill_req_line,
  input  logic              evict_valid,
  output logic              evict_ready,
  input  logic [ROW_W-1:0]  evict_y,
  input  logic [LINE_W-1:0] evict_line,
  input  logic [1:0]        evict_word,
  input  logic [63:0]       evict_data,
  // band side
  input  logic              slot_next,
  input  logic              edge_live,
  input  logic              evict_room,
  output logic              new_line_ready,
  input  logic              up_valid,
  input  logic              up_request,
  input  logic [1:0]        up_slice,
  input  logic [1:0]        up_word,
  input  logic [ROW_W-1:0]  up_y,
  input  logic [LINE_W-1:0] up_line,
  input  logic [63:0]       up_data,
  output logic              entry_valid,
  output logic              entry_request,
  output logic [1:0]        entry_slice,
  output logic [1:0]        entry_word,
  output logic [ROW_W-1:0]  entry_y,
  output logic [LINE_W-1:0] entry_line,
  output logic [63:0]       entry_data,
  output logic              idle
);

  // The band carries one entry a cycle from west to east. An entry that enters at slice s in
  // slot k passes slice s + 1 in the next cycle, so each slice owns every fourth slot and the
  // slots of different slices never meet; slot_next says that the next cycle is this slice's
  logic       evict_accept;
  logic       request_accept;
  logic       insert;
  logic [1:0] evict_count;

  assign evict_accept = evict_valid & evict_ready;
  assign request_accept = fill_req_valid & fill_req_ready;
  assign insert = evict_accept | request_accept;
  assign new_line_ready = evict_ready & (evict_count == 2'd0);

  // ready only in this slice's slot; the first word of a line also needs room in the evict buffer.
  // The readies follow the slot phase, so they hold on the edges on which the phase holds (edge_live low)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evict_ready <= 1'b0;
      fill_req_ready <= 1'b0;
      evict_count <= '0;
    end else begin
      if (edge_live) begin
        evict_ready <= slot_next & ((evict_count != 2'd0) | evict_room);
        fill_req_ready <= slot_next;
      end
      if (evict_accept) begin
        evict_count <= evict_count + 2'd1;
      end
    end
  end

  // band stage above the slice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_request <= 1'b0;
      entry_slice <= '0;
      entry_word <= '0;
      entry_y <= '0;
      entry_line <= '0;
      entry_data <= '0;
    end else begin
      entry_valid <= insert | up_valid;
      if (insert) begin
        entry_request <= request_accept;
        entry_slice <= 2'(SLICE);
        entry_word <= evict_word;
        entry_y <= request_accept ? fill_req_y : evict_y;
        entry_line <= request_accept ? fill_req_line : evict_line;
        entry_data <= evict_data;
      end else begin
        entry_request <= up_request;
        entry_slice <= up_slice;
        entry_word <= up_word;
        entry_y <= up_y;
        entry_line <= up_line;
        entry_data <= up_data;
      end
    end
  end

  assign idle = ~entry_valid & (evict_count == 2'd0);

  // the slice sends the four words of a line in order, and its fill request only after them
  word_order: assert property (@(posedge clk) disable iff (!rst_n) ~evict_accept | (evict_word == evict_count));
  one_kind_at_once: assert property (@(posedge clk) disable iff (!rst_n) ~(evict_valid & fill_req_valid));
  own_slot_free: assert property (@(posedge clk) disable iff (!rst_n) ~(insert & up_valid));

endmodule
