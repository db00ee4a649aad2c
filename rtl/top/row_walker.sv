module row_walker import raster_pkg::*, geom_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  prim_desc_t first,
  input  prim_desc_t desc,
  output logic row_valid,
  input  logic row_ready,
  output row_span_t row,
  output logic walking
);

  // per row: pixel centres between the tightest crossings, ceil(x - 1/2) on the left, floor(x - 1/2) on the right.
  // A crossing can lie up to 0.0013 pixel inside the exact one, from the reciprocal of |uy| and the
  // truncated step, so each side is widened by 1/512 pixel.
  localparam int WIDEN = 1 << (XFRAC - 9);
  logic [ROW_W-1:0] y;
  logic signed [XW-1:0] crossing [EDGES];
  logic emit;
  logic signed [SPAN_W-1:0] left;
  logic signed [SPAN_W-1:0] right;
  logic signed [SPAN_W-1:0] crossing_pixel [EDGES];
  logic signed [XW-XFRAC-1:0] crossing_whole [EDGES];
  logic signed [XW-1:0] crossing_centre [EDGES];

  assign emit = walking && (!row_valid || row_ready);

  always_comb begin
    left = SPAN_W'(desc.x_low);
    right = SPAN_W'(desc.x_high);
    for (int e = 0; e < EDGES; e++) begin
      if (desc.edges[e].bound == BOUND_LOW) begin
        crossing_centre[e] = crossing[e] + XW'((1 << (XFRAC - 1)) - 1 - WIDEN);
      end else begin
        crossing_centre[e] = crossing[e] - XW'((1 << (XFRAC - 1)) - WIDEN);
      end
      crossing_whole[e] = (XW-XFRAC)'(crossing_centre[e] >>> XFRAC);
      if (crossing_whole[e] > (XW-XFRAC)'(4095)) begin
        crossing_pixel[e] = SPAN_W'(4095);
      end else if (crossing_whole[e] < -(XW-XFRAC)'(4096)) begin
        crossing_pixel[e] = -SPAN_W'(4096);
      end else begin
        crossing_pixel[e] = SPAN_W'(crossing_whole[e]);
      end
      if (desc.edges[e].bound == BOUND_LOW && crossing_pixel[e] > left) begin
        left = crossing_pixel[e];
      end
      if (desc.edges[e].bound == BOUND_HIGH && crossing_pixel[e] < right) begin
        right = crossing_pixel[e];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      y <= '0;
      for (int e = 0; e < EDGES; e++) begin
        crossing[e] <= '0;
      end
    end else if (start) begin
      walking <= 1'b1;
      y <= first.y_first;
      for (int e = 0; e < EDGES; e++) begin
        crossing[e] <= first.edges[e].cross_x;
      end
    end else if (emit) begin
      y <= y + ROW_W'(1);
      for (int e = 0; e < EDGES; e++) begin
        crossing[e] <= crossing[e] + desc.edges[e].cross_step;
      end
      if (y == desc.y_last) begin
        walking <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row <= '0;
    end else if (emit) begin
      row_valid <= 1'b1;
      row.y <= y;
      row.x_left <= left;
      row.x_right <= right;
      row.hole <= 1'b0;
      row.hole_left <= '0;
      row.hole_right <= '0;
      row.last <= y == desc.y_last;
    end else if (row_ready) begin
      row_valid <= 1'b0;
    end
  end

endmodule
