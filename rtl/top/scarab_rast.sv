module scarab_rast import raster_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        prim_valid,
  output logic        prim_ready,
  input  logic [63:0] prim_data,
  output logic        mem_rd_req_valid,
  input  logic        mem_rd_req_ready,
  output logic [23:0] mem_rd_req_addr,
  input  logic        mem_rd_data_valid,
  output logic        mem_rd_data_ready,
  input  logic [63:0] mem_rd_data,
  output logic        mem_wr_valid,
  input  logic        mem_wr_ready,
  output logic [23:0] mem_wr_addr,
  output logic [63:0] mem_wr_data,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // clocks, resets and scan enables
  logic [SLICES-1:0] gclk_slice;
  logic              gclk_top;
  logic              clk_edge_setup;
  logic              clk_arc_stepper;
  logic              clk_span_distributor;
  logic              clk_fill_evict;
  logic [4:0]        scan_enable;
  logic              core_rst_n;
  logic              reg_clk_port;
  logic              reg_port_rst_n;
  logic [SLICES-1:0] slice_work;
  logic              setup_work;
  logic              stepper_work;
  logic              distributor_work;
  logic              fill_evict_work;

  clock_control u_clock_control (
    .clk                  (clk),
    .rst_n                (rst_n),
    .reg_clk              (reg_clk),
    .reg_rst_n            (reg_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .slice_work           (slice_work),
    .setup_work           (setup_work),
    .stepper_work         (stepper_work),
    .distributor_work     (distributor_work),
    .fill_evict_work      (fill_evict_work),
    .gclk_slice           (gclk_slice),
    .gclk_top             (gclk_top),
    .clk_edge_setup       (clk_edge_setup),
    .clk_arc_stepper      (clk_arc_stepper),
    .clk_span_distributor (clk_span_distributor),
    .clk_fill_evict       (clk_fill_evict),
    .scan_enable          (scan_enable),
    .core_rst_n           (core_rst_n),
    .reg_clk_port         (reg_clk_port),
    .reg_port_rst_n       (reg_port_rst_n)
  );

  // geometry signals
  geom_pkg::prim_desc_t prim_desc;
  geom_pkg::arc_desc_t arc_desc;
  geom_pkg::row_span_t arc_row;
  logic prim_desc_valid;
  logic prim_desc_ready;
  logic arc_desc_valid;
  logic arc_desc_ready;
  logic arc_row_valid;
  logic arc_row_ready;
  logic setup_idle;
  logic stepper_idle;
  logic dist_idle;
  logic [4:0] pixel_count_inc;
  logic prim_count_inc;
  logic [SLICES-1:0] px_valid;
  logic [SLICES-1:0] px_ready;
  logic [SLICES-1:0][ROW_W-1:0] px_y;
  logic [SLICES-1:0][K_W-1:0] px_k;
  logic [SLICES-1:0][LANES-1:0] px_lane_valid;
  logic [SLICES-1:0][LANES*EDGES*DIST_W-1:0] px_dist;
  logic [SLICES-1:0][23:0] px_color;
  logic [SLICES-1:0][7:0] px_opacity;

  // register port and flush sequencing
  logic              ctrl_enable;
  logic [ADDR_W-1:0] frame_base_written;
  logic [ADDR_W-1:0] frame_base;
  logic              flush_start;
  logic              base_write;
  logic              flush_pending;
  logic              flush_req;
  logic              flush_point_reached;
  logic              queue_empty;
  logic              fill_evict_idle;
  logic [2:0]        miss_count_inc;
  logic [SLICES-1:0] slice_busy;
  logic [SLICES-1:0] flush_done;
  logic              draw_idle;

  // the distributor's idle flag stands still while its gate is shut, so the units ahead of it count too
  assign draw_idle = setup_idle & stepper_idle & dist_idle;

  register_port u_register_port (
    .reg_clk            (reg_clk_port),
    .reg_rst_n          (reg_port_rst_n),
    .reg_req            (reg_req),
    .reg_ack            (reg_ack),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .core_reset_n       (rst_n),
    .test_mode          (test_mode),
    .clk                (gclk_top),
    .rst_n              (core_rst_n),
    .queue_empty        (queue_empty),
    .dist_idle          (draw_idle),
    .fill_evict_idle    (fill_evict_idle),
    .slice_busy         (slice_busy),
    .flush_pending      (flush_pending),
    .prim_count_inc     (prim_count_inc),
    .pixel_count_inc    (pixel_count_inc),
    .miss_count_inc     (miss_count_inc),
    .ctrl_enable        (ctrl_enable),
    .frame_base_written (frame_base_written),
    .flush_start        (flush_start),
    .base_write         (base_write)
  );

  flush_control u_flush_control (
    .clk                 (gclk_top),
    .rst_n               (core_rst_n),
    .flush_start         (flush_start),
    .base_write          (base_write),
    .frame_base_written  (frame_base_written),
    .flush_point_reached (flush_point_reached),
    .dist_idle           (draw_idle),
    .flush_done          (flush_done),
    .fill_evict_idle     (fill_evict_idle),
    .flush_req           (flush_req),
    .flush_pending       (flush_pending),
    .frame_base          (frame_base)
  );

  // primitive queue
  logic        q_valid;
  logic        q_ready;
  logic [63:0] q_data;

  prim_queue u_prim_queue (
    .clk                 (gclk_top),
    .rst_n               (core_rst_n),
    .enable              (ctrl_enable),
    .prim_valid          (prim_valid),
    .prim_ready          (prim_ready),
    .prim_data           (prim_data),
    .q_valid             (q_valid),
    .q_ready             (q_ready),
    .q_data              (q_data),
    .flush_mark          (flush_start),
    .flush_hold          (flush_pending),
    .flush_point_reached (flush_point_reached),
    .queue_empty         (queue_empty)
  );

  // geometry
  edge_setup u_edge_setup (
    .clk             (clk_edge_setup),
    .rst_n           (core_rst_n),
    .q_valid         (q_valid),
    .q_ready         (q_ready),
    .q_data          (q_data),
    .prim_desc_valid (prim_desc_valid),
    .prim_desc_ready (prim_desc_ready),
    .prim_desc       (prim_desc),
    .arc_desc_valid  (arc_desc_valid),
    .arc_desc_ready  (arc_desc_ready),
    .arc_desc        (arc_desc),
    .setup_idle      (setup_idle)
  );

  arc_stepper u_arc_stepper (
    .clk            (clk_arc_stepper),
    .rst_n          (core_rst_n),
    .arc_desc_valid (arc_desc_valid),
    .arc_desc_ready (arc_desc_ready),
    .arc_desc       (arc_desc),
    .arc_row_valid  (arc_row_valid),
    .arc_row_ready  (arc_row_ready),
    .arc_row        (arc_row),
    .stepper_idle   (stepper_idle)
  );

  span_distributor u_span_distributor (
    .clk             (clk_span_distributor),
    .rst_n           (core_rst_n),
    .prim_desc_valid (prim_desc_valid),
    .prim_desc_ready (prim_desc_ready),
    .prim_desc       (prim_desc),
    .arc_row_valid   (arc_row_valid),
    .arc_row_ready   (arc_row_ready),
    .arc_row         (arc_row),
    .setup_idle      (setup_idle),
    .stepper_idle    (stepper_idle),
    .px_valid        (px_valid),
    .px_ready        (px_ready),
    .px_y            (px_y),
    .px_k            (px_k),
    .px_lane_valid   (px_lane_valid),
    .px_dist         (px_dist),
    .px_color        (px_color),
    .px_opacity      (px_opacity),
    .dist_idle       (dist_idle),
    .pixel_count_inc (pixel_count_inc),
    .prim_count_inc  (prim_count_inc)
  );

  // unit gate enables; the count pulses need one more edge to clear
  assign setup_work = ~setup_idle | q_valid;
  assign stepper_work = ~stepper_idle | arc_desc_valid;
  assign distributor_work = ~dist_idle | prim_desc_valid | arc_row_valid | prim_count_inc | (pixel_count_inc != '0);

  // fill and evict
  logic [SLICES-1:0]             fill_req_valid;
  logic [SLICES-1:0]             fill_req_ready;
  logic [SLICES-1:0][ROW_W-1:0]  fill_req_y;
  logic [SLICES-1:0][LINE_W-1:0] fill_req_line;
  logic [SLICES-1:0]             fill_valid;
  logic [SLICES-1:0]             fill_ready;
  logic [SLICES-1:0][63:0]       fill_data;
  logic [SLICES-1:0]             evict_valid;
  logic [SLICES-1:0]             evict_ready;
  logic [SLICES-1:0][ROW_W-1:0]  evict_y;
  logic [SLICES-1:0][LINE_W-1:0] evict_line;
  logic [SLICES-1:0][1:0]        evict_word;
  logic [SLICES-1:0][63:0]       evict_data;

  fill_evict u_fill_evict (
    .clk               (clk_fill_evict),
    .rst_n             (core_rst_n),
    .frame_base        (frame_base),
    .fill_req_valid    (fill_req_valid),
    .fill_req_ready    (fill_req_ready),
    .fill_req_y        (fill_req_y),
    .fill_req_line     (fill_req_line),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_data         (fill_data),
    .evict_valid       (evict_valid),
    .evict_ready       (evict_ready),
    .evict_y           (evict_y),
    .evict_line        (evict_line),
    .evict_word        (evict_word),
    .evict_data        (evict_data),
    .mem_rd_req_valid  (mem_rd_req_valid),
    .mem_rd_req_ready  (mem_rd_req_ready),
    .mem_rd_req_addr   (mem_rd_req_addr),
    .mem_rd_data_valid (mem_rd_data_valid),
    .mem_rd_data_ready (mem_rd_data_ready),
    .mem_rd_data       (mem_rd_data),
    .mem_wr_valid      (mem_wr_valid),
    .mem_wr_ready      (mem_wr_ready),
    .mem_wr_addr       (mem_wr_addr),
    .mem_wr_data       (mem_wr_data),
    .fill_evict_idle   (fill_evict_idle),
    .miss_count_inc    (miss_count_inc)
  );

  // the idle flag gathers the band stages over every slice, too far for the gate's enable in one
  // cycle, so it reaches the gate through a register. The unit leaves idle only on an edge that took
  // a slice request, and a port's ready may stand high while the gate is shut, so requests open the
  // gate in their own cycle. The register resets open to give mem_rd_data_ready its first edge.
  logic fill_evict_request;
  logic fill_evict_quiet;

  assign fill_evict_request = (|fill_req_valid) | (|evict_valid);

  always_ff @(posedge gclk_top or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill_evict_quiet <= 1'b0;
    end else begin
      fill_evict_quiet <= fill_evict_idle & ~fill_evict_request & mem_rd_data_ready;
    end
  end

  assign fill_evict_work = ~fill_evict_quiet | fill_evict_request;

  // the gate opens in every cycle that the unit's combinational need covers, so no edge is lost
  fill_evict_edge_kept: assert property (@(posedge clk) disable iff (!core_rst_n || test_mode)
    (fill_evict_idle & ~(|fill_req_valid) & ~(|evict_valid) & mem_rd_data_ready) | fill_evict_work);

  // raster slices; flush_done is held until the slice sees flush_req fall, so it keeps the gate open too
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    assign slice_work[s] = slice_busy[s] | px_valid[s] | fill_valid[s] | flush_req | flush_done[s];
  end

  raster_slice u_slice0 (
    .clk            (gclk_slice[0]),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_enable[0]),
    .scan_in        (scan_in[6:4]),
    .scan_out       (scan_out[6:4]),
    .px_valid       (px_valid[0]),
    .px_ready       (px_ready[0]),
    .px_y           (px_y[0]),
    .px_k           (px_k[0]),
    .px_lane_valid  (px_lane_valid[0]),
    .px_dist        (px_dist[0]),
    .px_color       (px_color[0]),
    .px_opacity     (px_opacity[0]),
    .fill_req_valid (fill_req_valid[0]),
    .fill_req_ready (fill_req_ready[0]),
    .fill_req_y     (fill_req_y[0]),
    .fill_req_line  (fill_req_line[0]),
    .fill_valid     (fill_valid[0]),
    .fill_ready     (fill_ready[0]),
    .fill_data      (fill_data[0]),
    .evict_valid    (evict_valid[0]),
    .evict_ready    (evict_ready[0]),
    .evict_y        (evict_y[0]),
    .evict_line     (evict_line[0]),
    .evict_word     (evict_word[0]),
    .evict_data     (evict_data[0]),
    .flush_req      (flush_req),
    .flush_done     (flush_done[0]),
    .busy           (slice_busy[0])
  );

  raster_slice u_slice1 (
    .clk            (gclk_slice[1]),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_enable[1]),
    .scan_in        (scan_in[9:7]),
    .scan_out       (scan_out[9:7]),
    .px_valid       (px_valid[1]),
    .px_ready       (px_ready[1]),
    .px_y           (px_y[1]),
    .px_k           (px_k[1]),
    .px_lane_valid  (px_lane_valid[1]),
    .px_dist        (px_dist[1]),
    .px_color       (px_color[1]),
    .px_opacity     (px_opacity[1]),
    .fill_req_valid (fill_req_valid[1]),
    .fill_req_ready (fill_req_ready[1]),
    .fill_req_y     (fill_req_y[1]),
    .fill_req_line  (fill_req_line[1]),
    .fill_valid     (fill_valid[1]),
    .fill_ready     (fill_ready[1]),
    .fill_data      (fill_data[1]),
    .evict_valid    (evict_valid[1]),
    .evict_ready    (evict_ready[1]),
    .evict_y        (evict_y[1]),
    .evict_line     (evict_line[1]),
    .evict_word     (evict_word[1]),
    .evict_data     (evict_data[1]),
    .flush_req      (flush_req),
    .flush_done     (flush_done[1]),
    .busy           (slice_busy[1])
  );

  raster_slice u_slice2 (
    .clk            (gclk_slice[2]),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_enable[2]),
    .scan_in        (scan_in[12:10]),
    .scan_out       (scan_out[12:10]),
    .px_valid       (px_valid[2]),
    .px_ready       (px_ready[2]),
    .px_y           (px_y[2]),
    .px_k           (px_k[2]),
    .px_lane_valid  (px_lane_valid[2]),
    .px_dist        (px_dist[2]),
    .px_color       (px_color[2]),
    .px_opacity     (px_opacity[2]),
    .fill_req_valid (fill_req_valid[2]),
    .fill_req_ready (fill_req_ready[2]),
    .fill_req_y     (fill_req_y[2]),
    .fill_req_line  (fill_req_line[2]),
    .fill_valid     (fill_valid[2]),
    .fill_ready     (fill_ready[2]),
    .fill_data      (fill_data[2]),
    .evict_valid    (evict_valid[2]),
    .evict_ready    (evict_ready[2]),
    .evict_y        (evict_y[2]),
    .evict_line     (evict_line[2]),
    .evict_word     (evict_word[2]),
    .evict_data     (evict_data[2]),
    .flush_req      (flush_req),
    .flush_done     (flush_done[2]),
    .busy           (slice_busy[2])
  );

  raster_slice u_slice3 (
    .clk            (gclk_slice[3]),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_enable[3]),
    .scan_in        (scan_in[15:13]),
    .scan_out       (scan_out[15:13]),
    .px_valid       (px_valid[3]),
    .px_ready       (px_ready[3]),
    .px_y           (px_y[3]),
    .px_k           (px_k[3]),
    .px_lane_valid  (px_lane_valid[3]),
    .px_dist        (px_dist[3]),
    .px_color       (px_color[3]),
    .px_opacity     (px_opacity[3]),
    .fill_req_valid (fill_req_valid[3]),
    .fill_req_ready (fill_req_ready[3]),
    .fill_req_y     (fill_req_y[3]),
    .fill_req_line  (fill_req_line[3]),
    .fill_valid     (fill_valid[3]),
    .fill_ready     (fill_ready[3]),
    .fill_data      (fill_data[3]),
    .evict_valid    (evict_valid[3]),
    .evict_ready    (evict_ready[3]),
    .evict_y        (evict_y[3]),
    .evict_line     (evict_line[3]),
    .evict_word     (evict_word[3]),
    .evict_data     (evict_data[3]),
    .flush_req      (flush_req),
    .flush_done     (flush_done[3]),
    .busy           (slice_busy[3])
  );

  // top chains are stitched by the flow; their gated outputs stand as constants here
  assign scan_out[3:0] = '0;

endmodule
