module pipeline_assertions import raster_pkg::*; #(
  parameter int STAGES = 7
) (
  input logic clk,
  input logic rst_n,
  input logic l0_valid,
  input logic [LANES-1:0] l0_lane_valid,
  input logic advance,
  input logic miss,
  input logic pipeline_empty,
  input logic mover_idle,
  input logic mover_active,
  input logic flush_req,
  input logic flushing,
  input logic scanning,
  input logic [6:0] scan_index,
  input logic [6:0] move_index,
  input logic [STAGES*LANES-1:0] stage_valid,
  input logic [STAGES*LANES*(K_W+1)-1:0] stage_pixel
);

  localparam int PIXEL_W = K_W + 1;

  logic [6:0] moved_index;
  logic [STAGES*LANES-1:0] on_moved_line;

  // pixels in B0..B6 on the line being moved
  assign moved_index = scanning ? scan_index : move_index;

  always_comb begin
    for (int i = 0; i < STAGES * LANES; i++) begin
      on_moved_line[i] = stage_valid[i] & (stage_pixel[i*PIXEL_W + 3 +: 7] == moved_index);
    end
  end

  // move start against a group leaving L1
  start_not_on_leave: assert property (@(posedge clk) disable iff (!rst_n) (advance & mover_idle) |=> mover_idle)
    else $error("pipeline assertion start_not_on_leave fired in %m: a line move started in the cycle a group left L1");

  no_leave_during_move: assert property (@(posedge clk) disable iff (!rst_n) mover_active |-> ~advance)
    else $error("pipeline assertion no_leave_during_move fired in %m: a group left L1 while a line move was active");

  no_pixel_on_moved_line: assert property (@(posedge clk) disable iff (!rst_n) mover_active |-> (on_moved_line == '0))
    else $error("pipeline assertion no_pixel_on_moved_line fired in %m: line %0d is moved with a pixel of it in B0..B6", moved_index);

  // hazard window reached
  longint cycle = 0;
  longint last_leave = -1;
  longint flush_held = 0;
  longint flush_leave = 0;
  longint flush_starts = 0;
  longint nearest_flush = -1;
  longint miss_held = 0;
  longint miss_active = 0;
  longint miss_starts = 0;
  logic was_idle = 1'b1;

  // the mover's state is seen one edge after it leaves idle, so the start was decided in the cycle before
  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;
      if (was_idle && !mover_idle && flushing) begin
        flush_starts++;
        if (last_leave >= 0 && (nearest_flush < 0 || cycle - 1 - last_leave < nearest_flush)) begin
          nearest_flush = cycle - 1 - last_leave;
        end
      end
      if (was_idle && !mover_idle && !flushing) begin
        miss_starts++;
      end
      if (advance && l0_lane_valid != '0) begin
        last_leave = cycle;
      end
      if (mover_idle && flush_req && l0_valid) begin
        flush_held++;
      end
      if (mover_idle && flush_req && advance && l0_lane_valid != '0) begin
        flush_leave++;
      end
      if (mover_idle && l0_valid && miss && !pipeline_empty) begin
        miss_held++;
      end
      if (!mover_idle && !flushing && l0_valid) begin
        miss_active++;
      end
    end
    was_idle = mover_idle | ~rst_n;
  end

  final begin
    $display("pipeline assertions in %m: cycles %0d flush_held %0d flush_leave %0d flush_starts %0d nearest_flush %0d miss_held %0d miss_active %0d miss_starts %0d",
             cycle, flush_held, flush_leave, flush_starts, nearest_flush, miss_held, miss_active, miss_starts);
  end

endmodule
