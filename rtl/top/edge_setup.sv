module edge_setup import raster_pkg::*, geom_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic q_valid,
  output logic q_ready,
  input  logic [63:0] q_data,
  output logic prim_desc_valid,
  input  logic prim_desc_ready,
  output prim_desc_t prim_desc,
  output logic arc_desc_valid,
  input  logic arc_desc_ready,
  output arc_desc_t arc_desc,
  output logic setup_idle
);

  localparam logic [1:0] KIND_LINEAR = 2'd0;
  localparam logic [1:0] KIND_OUTER = 2'd1;
  localparam logic [1:0] KIND_INNER = 2'd2;
  localparam logic [1:0] KIND_OFF = 2'd3;

  // program steps; each step gives one multiply to each of the four edges in turn
  localparam logic [4:0] STEP_RISE = 5'd0;
  localparam logic [4:0] STEP_RUN = 5'd1;
  localparam logic [4:0] STEP_LEVEL_SEED = 5'd2;
  localparam logic [4:0] STEP_LENGTH_SEED = 5'd3;
  localparam logic [4:0] STEP_LEVEL_ERROR = 5'd4;
  localparam logic [4:0] STEP_LENGTH_ERROR = 5'd5;
  localparam logic [4:0] STEP_LEVEL_TERM = 5'd6;
  localparam logic [4:0] STEP_LENGTH_TERM = 5'd7;
  localparam logic [4:0] STEP_LEVEL_ROOT = 5'd8;
  localparam logic [4:0] STEP_LENGTH_ROOT = 5'd9;
  localparam logic [4:0] STEP_A = 5'd10;
  localparam logic [4:0] STEP_B = 5'd11;
  localparam logic [4:0] STEP_C_X = 5'd12;
  localparam logic [4:0] STEP_C_Y = 5'd13;
  localparam logic [4:0] STEP_SLOPE = 5'd14;
  localparam logic [4:0] STEP_RUN_ROWS = 5'd15;
  localparam logic [4:0] STEP_WIDEN = 5'd16;
  localparam logic [4:0] STEP_CROSS_HIGH = 5'd17;
  localparam logic [4:0] STEP_CROSS_LOW = 5'd18;
  localparam logic [4:0] STEP_WINDING = 5'd19;

  // header fields
  logic [36:0] header;
  logic [3:0] prim_type;
  logic prim_drawn;
  logic is_line;
  logic is_arc;
  logic is_triangle;
  logic full_ring;

  assign prim_type = header[3:0];
  assign prim_drawn = (prim_type >= 4'd1) && (prim_type <= 4'd4);
  assign is_line = prim_type == 4'd1;
  assign is_arc = prim_type == 4'd2;
  assign is_triangle = prim_type == 4'd3;
  assign full_ring = header[4];

  // beat capture
  logic [1:0] beat_count;
  logic [63:0] first;
  logic [63:0] second;
  logic capture_full;
  logic busy;
  logic start;
  logic finish;

  assign q_ready = !capture_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      header <= '0;
      first <= '0;
      second <= '0;
      capture_full <= 1'b0;
    end else begin
      if (q_valid && q_ready) begin
        case (beat_count)
          2'd0: header <= {q_data[39:8], q_data[4:0]};
          2'd1: first <= q_data;
          default: second <= q_data;
        endcase
        beat_count <= (beat_count == 2'd2) ? 2'd0 : beat_count + 2'd1;
      end
      if (q_valid && q_ready && beat_count == 2'd2) begin
        capture_full <= 1'b1;
      end else if (finish || (start && !prim_drawn)) begin
        capture_full <= 1'b0;
      end
    end
  end

  // vertices (line end points, arc centre in vertex 0)
  logic signed [15:0] vx [4];
  logic signed [15:0] vy [4];
  logic [15:0] half_width;
  logic [15:0] outer_radius;
  logic [15:0] inner_radius;

  assign vx[0] = first[15:0];
  assign vy[0] = first[31:16];
  assign vx[1] = first[47:32];
  assign vy[1] = first[63:48];
  assign vx[2] = second[15:0];
  assign vy[2] = second[31:16];
  assign vx[3] = second[47:32];
  assign vy[3] = second[63:48];
  assign half_width = second[15:0];
  assign outer_radius = first[47:32];
  assign inner_radius = first[63:48];

  // descriptor registers
  logic signed [16:0] centre_x;
  logic signed [16:0] centre_y;
  logic signed [23:0] coef_a [4];
  logic signed [23:0] coef_b [4];
  logic signed [37:0] coef_c [4];
  logic signed [XW-1:0] cross_x [4];
  logic signed [35:0] cross_step [4];
  logic edge_enable [4];
  logic edge_rim [4];
  logic [1:0] edge_bound [4];
  logic header_drop;
  logic desc_arc;
  logic desc_drop;
  logic [ROW_W-1:0] desc_y_first;
  logic [ROW_W-1:0] desc_y_last;
  logic [ROW_W-1:0] desc_x_low;
  logic [ROW_W-1:0] desc_x_high;
  logic [23:0] desc_color;
  logic [7:0] desc_opacity;
  logic signed [13:0] arc_row_start;
  logic signed [13:0] arc_hole_start;

  // sequencer: step and edge of the multiply issued this cycle
  logic [4:0] step;
  logic [1:0] slot;
  logic draining;
  logic issue;
  logic last_issue;

  assign start = capture_full && !busy && !prim_desc_valid && !arc_desc_valid;
  assign issue = busy && !draining;
  assign last_issue = (step == STEP_WINDING) && (slot == 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      draining <= 1'b0;
      step <= '0;
      slot <= '0;
    end else if (start) begin
      busy <= prim_drawn;
      draining <= 1'b0;
      step <= '0;
      slot <= '0;
    end else if (finish) begin
      busy <= 1'b0;
    end else if (issue) begin
      slot <= slot + 2'd1;
      if (slot == 2'd3) begin
        step <= step + 5'd1;
      end
      if (last_issue) begin
        draining <= 1'b1;
      end
    end
  end

  // edge of the issuing slot
  logic [1:0] kind;
  logic signed [16:0] ux;
  logic signed [16:0] uy;
  logic signed [15:0] qx;
  logic signed [15:0] qy;
  logic [15:0] offset;
  logic [1:0] next;

  always_comb begin
    kind = KIND_LINEAR;
    ux = '0;
    uy = '0;
    qx = vx[0];
    qy = vy[0];
    offset = '0;
    next = slot + 2'd1;
    if (is_line) begin
      qx = (slot == 2'd3) ? vx[1] : vx[0];
      qy = (slot == 2'd3) ? vy[1] : vy[0];
      offset = slot[1] ? 16'd0 : half_width;
      case (slot)
        2'd0: begin
          ux = 17'(vx[1]) - 17'(vx[0]);
          uy = 17'(vy[1]) - 17'(vy[0]);
        end
        2'd1: begin
          ux = 17'(vx[0]) - 17'(vx[1]);
          uy = 17'(vy[0]) - 17'(vy[1]);
        end
        2'd2: begin
          ux = 17'(vy[1]) - 17'(vy[0]);
          uy = 17'(vx[0]) - 17'(vx[1]);
        end
        default: begin
          ux = 17'(vy[0]) - 17'(vy[1]);
          uy = 17'(vx[1]) - 17'(vx[0]);
        end
      endcase
    end else if (is_arc) begin
      case (slot)
        2'd0: begin
          kind = full_ring ? KIND_OFF : KIND_LINEAR;
          ux = 17'(vx[2]);
          uy = 17'(vy[2]);
        end
        2'd1: begin
          kind = full_ring ? KIND_OFF : KIND_LINEAR;
          ux = -17'(vx[3]);
          uy = -17'(vy[3]);
        end
        2'd2: begin
          kind = KIND_OUTER;
          ux = 17'(outer_radius);
        end
        default: begin
          kind = (inner_radius == 16'd0) ? KIND_OFF : KIND_INNER;
          ux = 17'(inner_radius);
        end
      endcase
    end else begin
      if (is_triangle && slot == 2'd2) begin
        next = 2'd0;
      end
      kind = (is_triangle && slot == 2'd3) ? KIND_OFF : KIND_LINEAR;
      qx = vx[slot];
      qy = vy[slot];
      ux = 17'(vx[next]) - 17'(vx[slot]);
      uy = 17'(vy[next]) - 17'(vy[slot]);
    end
  end

  // per edge working registers: the length chain in length_work, the level chain in level_work
  logic signed [34:0] length_work [4];
  logic signed [25:0] level_work [4];
  logic [4:0] length_exp [4];
  logic [4:0] level_exp [4];
  logic [9:0] length_seed [4];
  logic [9:0] level_seed [4];

  // reciprocal square root seeds, 10 fraction bits, for m = 1 + (i + 0.5) / 64 (i < 64)
  // and m = 2 + (i - 64 + 0.5) / 32, built at elaboration
  typedef logic [9:0] seed_table_t [128];

  function automatic seed_table_t make_seeds();
    seed_table_t table_out;
    longint target;
    longint root;
    for (int i = 0; i < 128; i++) begin
      // root = round(1024 / sqrt(m)) = round(sqrt(2^20 / m)), m = n / 128 with n odd
      if (i < 64) begin
        target = (longint'(1) << 29) / longint'(128 + 2 * i + 1);
      end else begin
        target = (longint'(1) << 28) / (longint'(2 * i) + 1);
      end
      root = 0;
      for (int bitpos = 11; bitpos >= 0; bitpos--) begin
        if ((root + (longint'(1) << bitpos)) * (root + (longint'(1) << bitpos)) <= target) begin
          root = root + (longint'(1) << bitpos);
        end
      end
      // root has one extra fraction bit; round it away
      table_out[i] = 10'((root + 1) >> 1);
    end
    return table_out;
  endfunction

  localparam seed_table_t SEEDS = make_seeds();

  function automatic logic [9:0] seed_of(input logic [7:0] mantissa);
    logic [6:0] index;
    if (mantissa[7]) begin
      index = {1'b1, mantissa[6:1]};
    end else begin
      index = {1'b0, mantissa[5:0]};
    end
    return SEEDS[index];
  endfunction

  // operands of the issuing slot
  logic signed [25:0] operand_a;
  logic signed [17:0] operand_b;
  logic [9:0] seed_now;
  logic signed [25:0] level_half;
  logic signed [25:0] length_half;
  logic signed [17:0] row_offset;
  logic [17:0] bound;
  logic [16:0] abs_x;
  logic [16:0] abs_y;
  logic signed [17:0] circle_offset;
  logic [17:0] circle_sum;
  logic signed [17:0] circle_gap;
  logic signed [13:0] circle_row;
  logic [16:0] circle_radius;

  assign level_half = 26'sd8388608 + ((level_work[0] >>> 2) + (level_work[0] >>> 3) >>> 7);
  assign length_half = 26'sd8388608 + 26'((length_work[0] >>> 2) + (length_work[0] >>> 3) >>> 7);
  assign row_offset = 18'({desc_y_first, 4'd8}) - 18'(qy);
  assign abs_x = ux[16] ? 17'(-ux) : 17'(ux);
  assign abs_y = uy[16] ? 17'(-uy) : 17'(uy);

  // |u| <= max + 7/16 min, so the crossing offset is never short. The 7/16 term is rounded up,
  // since a truncated one falls below |u| for directions of a few sixteenths
  always_comb begin
    if (abs_x > abs_y) begin
      bound = 18'(abs_x) + 18'((20'(abs_y) * 20'd7 + 20'd15) >> 4);
    end else begin
      bound = 18'(abs_y) + 18'((20'(abs_x) * 20'd7 + 20'd15) >> 4);
    end
  end

  // circle first rows: q = (r - |dy|) (r + |dy|) with r grown or shrunk by one pixel
  always_comb begin
    if (slot == 2'd2) begin
      circle_radius = 17'(outer_radius) + 17'd16;
      circle_row = arc_row_start;
    end else begin
      circle_radius = 17'(inner_radius) - 17'd16;
      circle_row = arc_hole_start;
    end
    circle_offset = 18'({circle_row, 4'd8}) - 18'(vy[0]);
    circle_sum = 18'(circle_radius) + 18'(circle_offset[17] ? -circle_offset : circle_offset);
    circle_gap = 18'(circle_radius) - 18'(circle_offset[17] ? -circle_offset : circle_offset);
  end

  assign seed_now = seed_of(step[0] ? length_work[0][24:17] : level_work[0][24:17]);

  always_comb begin
    operand_a = '0;
    operand_b = '0;
    case (step)
      STEP_RISE: begin
        operand_a = 26'(uy);
        operand_b = 18'(uy);
      end
      STEP_RUN: begin
        operand_a = 26'(ux);
        operand_b = 18'(ux);
      end
      STEP_LEVEL_SEED: begin
        operand_a = level_work[0];
        operand_b = 18'(seed_now);
      end
      STEP_LENGTH_SEED: begin
        operand_a = 26'(length_work[0]);
        operand_b = 18'(seed_now);
      end
      STEP_LEVEL_ERROR: begin
        operand_a = level_work[0];
        operand_b = 18'(level_seed[0]);
      end
      STEP_LENGTH_ERROR: begin
        operand_a = 26'(length_work[0]);
        operand_b = 18'(length_seed[0]);
      end
      STEP_LEVEL_TERM: begin
        operand_a = level_half;
        operand_b = 18'(level_work[0] >>> 8);
      end
      STEP_LENGTH_TERM: begin
        operand_a = length_half;
        operand_b = 18'(length_work[0] >>> 8);
      end
      STEP_LEVEL_ROOT: begin
        operand_a = level_work[0];
        operand_b = 18'(level_seed[0]);
      end
      STEP_LENGTH_ROOT: begin
        operand_a = 26'(length_work[0]);
        operand_b = 18'(length_seed[0]);
      end
      STEP_A: begin
        operand_a = 26'(length_work[0]);
        operand_b = (kind == KIND_LINEAR) ? -18'(uy) : 18'sd8;
      end
      STEP_B: begin
        operand_a = 26'(length_work[0]);
        operand_b = 18'(ux);
      end
      STEP_C_X: begin
        operand_a = 26'(coef_a[0]);
        operand_b = 18'(qx);
      end
      STEP_C_Y: begin
        operand_a = 26'(coef_b[0]);
        operand_b = 18'(qy);
      end
      STEP_SLOPE: begin
        operand_a = level_work[0];
        operand_b = 18'(ux);
      end
      STEP_RUN_ROWS: begin
        if (kind == KIND_LINEAR) begin
          operand_a = 26'(ux);
          operand_b = row_offset;
        end else begin
          operand_a = 26'(circle_sum);
          operand_b = circle_gap;
        end
      end
      STEP_WIDEN: begin
        operand_a = 26'(bound);
        operand_b = 18'(offset) + 18'sd8;
      end
      STEP_CROSS_HIGH: begin
        operand_a = level_work[0];
        operand_b = 18'(length_work[0] >>> 17);
      end
      STEP_CROSS_LOW: begin
        operand_a = level_work[0];
        operand_b = 18'({1'b0, length_work[0][16:0]});
      end
      default: begin
        if (slot == 2'd0) begin
          operand_a = 26'(vx[1]) - 26'(vx[0]);
          operand_b = 18'(vy[2]) - 18'(vy[0]);
        end else begin
          operand_a = 26'(vy[1]) - 26'(vy[0]);
          operand_b = 18'(vx[2]) - 18'(vx[0]);
        end
      end
    endcase
  end

  // multiplier: operands registered, then two stages; the product returns three cycles after issue
  typedef struct packed {
    logic valid;
    logic [4:0] step;
    logic [1:0] edge_index;
    logic [1:0] kind;
    logic rise_negative;
    logic rise_zero;
    logic direction_zero;
    logic [9:0] seed;
    logic signed [15:0] qx;
    logic [15:0] offset;
  } tag_t;

  tag_t tag [1:3];
  logic signed [25:0] mult_a;
  logic signed [17:0] mult_b;
  logic signed [43:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_a <= '0;
      mult_b <= '0;
      for (int s = 1; s <= 3; s++) begin
        tag[s] <= '0;
      end
    end else begin
      mult_a <= operand_a;
      mult_b <= operand_b;
      tag[1].valid <= issue;
      tag[1].step <= step;
      tag[1].edge_index <= slot;
      tag[1].kind <= kind;
      tag[1].rise_negative <= uy[16];
      tag[1].rise_zero <= uy == '0;
      tag[1].direction_zero <= (ux == '0) && (uy == '0);
      tag[1].seed <= seed_now;
      tag[1].qx <= qx;
      tag[1].offset <= offset;
      tag[2] <= tag[1];
      tag[3] <= tag[2];
    end
  end

  mult_pipe #(.AW(26), .BW(18)) u_mult (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .a      (mult_a),
    .b      (mult_b),
    .p      (product)
  );

  // write-back
  tag_t done;
  logic [1:0] edge_done;
  logic signed [60:0] shift_in;
  logic [5:0] shift_amount;
  logic signed [51:0] shifted;
  logic [33:0] normal_in;
  logic [4:0] normal_exp;
  logic [24:0] normal_out;

  assign done = tag[3];
  assign edge_done = done.edge_index;
  assign shift_in = {product, 17'd0};

  always_comb begin
    case (done.step)
      STEP_A, STEP_B: shift_amount = 6'(length_exp[3]) + 6'd19;
      STEP_SLOPE: shift_amount = 6'(level_exp[3]) + 6'd17;
      STEP_CROSS_HIGH: shift_amount = 6'(level_exp[3]) + 6'd4;
      default: shift_amount = 6'(level_exp[3]) + 6'd21;
    endcase
  end

  assign shifted = 52'(shift_in >>> shift_amount);

  // even normalization to m in [1, 4) with 23 fraction bits: x = m 4^e
  always_comb begin
    normal_in = 34'(length_work[3]);
    normal_exp = '0;
    for (int pair = 0; pair < 17; pair++) begin
      if (normal_in[2*pair +: 2] != 2'b00) begin
        normal_exp = 5'(pair);
      end
    end
    normal_out = 25'((normal_in << (6'd32 - {normal_exp, 1'b0})) >> 9);
  end

  logic signed [25:0] error_term;
  logic signed [47:0] slope_full;
  logic slope_flat;
  logic signed [34:0] run_sum;

  assign error_term = 26'((36'sd8589934592 - 36'(product)) >>> 2);
  assign slope_full = done.rise_negative ? -48'(shifted) : 48'(shifted);
  assign slope_flat = (slope_full >= 48'sd34359738368) || (slope_full < -48'sd34359738368) || done.rise_zero;
  assign run_sum = length_work[3] + 35'(product);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        length_work[e] <= '0;
        level_work[e] <= '0;
        length_exp[e] <= '0;
        level_exp[e] <= '0;
        length_seed[e] <= '0;
        level_seed[e] <= '0;
      end
    end else begin
      for (int e = 1; e < 4; e++) begin
        length_work[e] <= length_work[e-1];
        level_work[e] <= level_work[e-1];
        length_exp[e] <= length_exp[e-1];
        level_exp[e] <= level_exp[e-1];
        length_seed[e] <= length_seed[e-1];
        level_seed[e] <= level_seed[e-1];
      end
      length_work[0] <= length_work[3];
      level_work[0] <= level_work[3];
      length_exp[0] <= length_exp[3];
      level_exp[0] <= level_exp[3];
      length_seed[0] <= length_seed[3];
      level_seed[0] <= level_seed[3];
      if (done.valid) begin
        case (done.step)
          STEP_RISE: begin
            length_work[0] <= 35'(product);
          end
          STEP_RUN: begin
            level_work[0] <= 26'(normal_out);
            level_exp[0] <= normal_exp;
            length_work[0] <= run_sum;
          end
          STEP_LEVEL_SEED: begin
            level_seed[0] <= done.seed;
            level_work[0] <= 26'(product >>> 10);
            length_work[0] <= 35'(normal_out);
            length_exp[0] <= normal_exp;
          end
          STEP_LENGTH_SEED: begin
            length_seed[0] <= done.seed;
            length_work[0] <= 35'(product >>> 10);
          end
          STEP_LEVEL_ERROR: level_work[0] <= error_term;
          STEP_LENGTH_ERROR: length_work[0] <= 35'(error_term);
          STEP_LEVEL_TERM: level_work[0] <= 26'(product >>> 16);
          STEP_LENGTH_TERM: length_work[0] <= 35'(product >>> 16);
          STEP_LEVEL_ROOT: level_work[0] <= 26'({level_seed[3], 14'd0}) + 26'(product >>> 17);
          STEP_LENGTH_ROOT: length_work[0] <= 35'({length_seed[3], 14'd0}) + 35'(product >>> 17);
          STEP_RUN_ROWS: length_work[0] <= 35'(product);
          STEP_WIDEN: length_work[0] <= done.rise_negative ? -run_sum : run_sum;
          STEP_WINDING: length_work[0] <= 35'(product);
          default: begin
          end
        endcase
      end
    end
  end

  // extents of the primitive
  logic signed [17:0] y_min;
  logic signed [17:0] y_max;
  logic signed [17:0] x_min;
  logic signed [17:0] x_max;

  always_comb begin
    if (is_line) begin
      y_min = ((vy[0] < vy[1]) ? 18'(vy[0]) : 18'(vy[1])) - 18'(half_width);
      y_max = ((vy[0] < vy[1]) ? 18'(vy[1]) : 18'(vy[0])) + 18'(half_width);
      x_min = ((vx[0] < vx[1]) ? 18'(vx[0]) : 18'(vx[1])) - 18'(half_width);
      x_max = ((vx[0] < vx[1]) ? 18'(vx[1]) : 18'(vx[0])) + 18'(half_width);
    end else if (is_arc) begin
      y_min = 18'(vy[0]) - 18'(outer_radius);
      y_max = 18'(vy[0]) + 18'(outer_radius);
      x_min = 18'(vx[0]) - 18'(outer_radius);
      x_max = 18'(vx[0]) + 18'(outer_radius);
    end else begin
      y_min = 18'(vy[0]);
      y_max = 18'(vy[0]);
      x_min = 18'(vx[0]);
      x_max = 18'(vx[0]);
      for (int i = 1; i < 4; i++) begin
        if (i < 3 || !is_triangle) begin
          if (18'(vy[i]) < y_min) begin
            y_min = 18'(vy[i]);
          end
          if (18'(vy[i]) > y_max) begin
            y_max = 18'(vy[i]);
          end
          if (18'(vx[i]) < x_min) begin
            x_min = 18'(vx[i]);
          end
          if (18'(vx[i]) > x_max) begin
            x_max = 18'(vx[i]);
          end
        end
      end
    end
  end

  // rows floor(y_min) to floor(y_max); columns widened by one pixel each side for lines.
  // Polygon columns are the screen, because at an acute corner the region d > -0.5 reaches
  // several pixels past the vertex.
  logic signed [13:0] row_low;
  logic signed [13:0] row_high;
  logic signed [13:0] column_low;
  logic signed [13:0] column_high;
  logic off_screen;
  logic degenerate;

  assign row_low = 14'(y_min >>> 4);
  assign row_high = 14'(y_max >>> 4);
  assign column_low = 14'(x_min >>> 4) - 14'sd1;
  assign column_high = 14'(x_max >>> 4) + 14'sd1;
  assign off_screen = (row_high < 0) || (row_low > 14'sd2047) || (is_line && ((column_high < 0) || (column_low > 14'sd2047)));

  always_comb begin
    if (is_line) begin
      degenerate = (vx[0] == vx[1] && vy[0] == vy[1]) || (half_width == 16'd0);
    end else begin
      degenerate = is_arc && (outer_radius == 16'd0);
    end
  end

  // descriptor: header at the start, edge fields as their products return
  logic signed [37:0] c_start;
  logic done_rim;
  logic winding_ok;
  assign c_start = (38'($signed({1'b0, done.offset})) <<< 18) + ((38'(coef_a[3]) + 38'(coef_b[3])) >>> 1);
  assign done_rim = (done.kind == KIND_OUTER) || (done.kind == KIND_INNER);
  assign winding_ok = length_work[0] > 35'(product);
  assign finish = done.valid && (done.step == STEP_WINDING) && (edge_done == 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_arc <= 1'b0;
      desc_y_first <= '0;
      desc_y_last <= '0;
      desc_x_low <= '0;
      desc_x_high <= '0;
      desc_color <= '0;
      desc_opacity <= '0;
      header_drop <= 1'b0;
      centre_x <= '0;
      centre_y <= '0;
    end else if (start) begin
      desc_arc <= is_arc;
      desc_y_first <= (row_low < 0) ? '0 : ROW_W'(row_low);
      desc_y_last <= (row_high > 14'sd2047) ? ROW_W'(2047) : ROW_W'(row_high);
      desc_x_low <= (!is_line || column_low < 0) ? '0 : ROW_W'(column_low);
      desc_x_high <= (!is_line || column_high > 14'sd2047) ? ROW_W'(2047) : ROW_W'(column_high);
      desc_color <= header[36:13];
      desc_opacity <= header[12:5];
      header_drop <= degenerate || off_screen;
      centre_x <= 17'(vx[0]) - 17'sd8;
      centre_y <= 17'(vy[0]) - 17'sd8;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_drop <= 1'b0;
    end else if (finish) begin
      desc_drop <= header_drop || (!is_line && !is_arc && !winding_ok);
    end
  end

  // the edge fields turn with the slots while the program runs, so each edge's fields are at
  // position 0 when it issues and at position 3 when its product returns; rim terms share the
  // registers of c and the crossing, which a rim does not use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        coef_a[e] <= '0;
        coef_b[e] <= '0;
        coef_c[e] <= '0;
        cross_x[e] <= '0;
        cross_step[e] <= '0;
        edge_enable[e] <= 1'b0;
        edge_rim[e] <= 1'b0;
        edge_bound[e] <= BOUND_NONE;
      end
    end else if (busy) begin
      for (int e = 1; e < 4; e++) begin
        coef_a[e] <= coef_a[e-1];
        coef_b[e] <= coef_b[e-1];
        coef_c[e] <= coef_c[e-1];
        cross_x[e] <= cross_x[e-1];
        cross_step[e] <= cross_step[e-1];
        edge_enable[e] <= edge_enable[e-1];
        edge_rim[e] <= edge_rim[e-1];
        edge_bound[e] <= edge_bound[e-1];
      end
      coef_a[0] <= coef_a[3];
      coef_b[0] <= coef_b[3];
      coef_c[0] <= coef_c[3];
      cross_x[0] <= cross_x[3];
      cross_step[0] <= cross_step[3];
      edge_enable[0] <= edge_enable[3];
      edge_rim[0] <= edge_rim[3];
      edge_bound[0] <= edge_bound[3];
      if (done.valid) begin
        case (done.step)
          STEP_RISE: begin
            edge_enable[0] <= (done.kind != KIND_OFF) && !done.direction_zero;
            edge_rim[0] <= done_rim;
          end
          STEP_LEVEL_SEED: begin
            if (done_rim) begin
              cross_x[0] <= XW'(length_work[3][31:0]);
            end
          end
          STEP_A: begin
            coef_a[0] <= 24'(shifted);
            if (done_rim) begin
              coef_c[0] <= (done.kind == KIND_OUTER) ? -38'(shifted[27:0]) : 38'(shifted[27:0]);
            end
          end
          STEP_B: coef_b[0] <= 24'(shifted);
          STEP_C_X: begin
            if (!done_rim) begin
              coef_c[0] <= c_start - 38'(product >>> 4);
            end
          end
          STEP_C_Y: begin
            if (!done_rim) begin
              coef_c[0] <= coef_c[3] - 38'(product >>> 4);
            end
          end
          STEP_SLOPE: begin
            cross_step[0] <= 36'(slope_full);
            if (done.kind != KIND_LINEAR || slope_flat) begin
              edge_bound[0] <= BOUND_NONE;
            end else if (done.rise_negative) begin
              edge_bound[0] <= BOUND_LOW;
            end else begin
              edge_bound[0] <= BOUND_HIGH;
            end
          end
          STEP_CROSS_HIGH: begin
            if (!done_rim) begin
              cross_x[0] <= (XW'(done.qx) <<< 20) + XW'(shifted);
            end
          end
          STEP_CROSS_LOW: begin
            if (!done_rim) begin
              cross_x[0] <= cross_x[3] + XW'(shifted);
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // the program ends with edge e at position (1 - e) mod 4
  always_comb begin
    prim_desc.arc = desc_arc;
    prim_desc.drop = desc_drop;
    prim_desc.y_first = desc_y_first;
    prim_desc.y_last = desc_y_last;
    prim_desc.x_low = desc_x_low;
    prim_desc.x_high = desc_x_high;
    prim_desc.color = desc_color;
    prim_desc.opacity = desc_opacity;
    for (int e = 0; e < EDGES; e++) begin
      prim_desc.edges[e].enable = edge_enable[(5 - e) % 4];
      prim_desc.edges[e].rim = edge_rim[(5 - e) % 4];
      prim_desc.edges[e].a = {coef_a[(5 - e) % 4], 8'd0};
      prim_desc.edges[e].b = {coef_b[(5 - e) % 4], 8'd0};
      prim_desc.edges[e].c = 50'(coef_c[(5 - e) % 4]) <<< 8;
      prim_desc.edges[e].bound = edge_bound[(5 - e) % 4];
      prim_desc.edges[e].cross_x = cross_x[(5 - e) % 4];
      prim_desc.edges[e].cross_step = XW'(cross_step[(5 - e) % 4]);
      if (e >= 2) begin
        prim_desc.edges[e].cq = {coef_c[(5 - e) % 4][27:0], 8'd0};
        prim_desc.edges[e].cx = centre_x;
        prim_desc.edges[e].cy = centre_y;
        prim_desc.edges[e].rr2 = cross_x[(5 - e) % 4][31:0];
      end else begin
        prim_desc.edges[e].cq = '0;
        prim_desc.edges[e].cx = '0;
        prim_desc.edges[e].cy = '0;
        prim_desc.edges[e].rr2 = '0;
      end
    end
  end

  // stepper parameters: circles of radius ro + 1 and ri - 1 pixel, each from its own first row
  logic signed [17:0] arc_first_offset;

  assign arc_row_start = 14'((18'(vy[0]) - 18'($signed({1'b0, outer_radius}))) >>> 4);
  assign arc_hole_start = 14'((18'(vy[0]) - 18'($signed({1'b0, inner_radius})) + 18'sd16) >>> 4);
  assign arc_first_offset = 18'({arc_row_start, 4'd8}) - 18'(vy[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arc_desc <= '0;
    end else begin
      if (start) begin
        arc_desc.row_start <= arc_row_start;
        arc_desc.y_first <= (row_low < 0) ? '0 : ROW_W'(row_low);
        arc_desc.y_last <= (row_high > 14'sd2047) ? ROW_W'(2047) : ROW_W'(row_high);
        arc_desc.row_change <= 24'(arc_first_offset <<< 5) + 24'sd256;
        arc_desc.hole <= inner_radius > 16'd32;
        arc_desc.hole_start <= arc_hole_start;
        arc_desc.left_base <= 14'((18'(vx[0]) - 18'sd8) >>> 4);
        arc_desc.right_base <= 14'((18'(vx[0]) + 18'sd7) >>> 4);
      end
      if (done.valid && done.step == STEP_RUN_ROWS && edge_done == 2'd2) begin
        arc_desc.excess <= -24'(product);
      end
      if (done.valid && done.step == STEP_RUN_ROWS && edge_done == 2'd3) begin
        arc_desc.room <= 24'(product);
      end
    end
  end

  // outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prim_desc_valid <= 1'b0;
      arc_desc_valid <= 1'b0;
    end else begin
      if (finish) begin
        prim_desc_valid <= 1'b1;
      end else if (prim_desc_ready) begin
        prim_desc_valid <= 1'b0;
      end
      if (finish) begin
        arc_desc_valid <= is_arc && !header_drop;
      end else if (arc_desc_ready) begin
        arc_desc_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_idle <= 1'b1;
    end else begin
      setup_idle <= !capture_full && beat_count == 2'd0 && !busy && !prim_desc_valid && !arc_desc_valid && !(q_valid && q_ready);
    end
  end

endmodule
