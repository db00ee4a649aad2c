bind raster_slice pipeline_assertions u_pipeline_assertions (
  .clk            (clk),
  .rst_n          (rst_n),
  .l0_valid       (l0_valid),
  .l0_lane_valid  (l0_lane_valid),
  .advance        (advance),
  .miss           (miss_first | miss_second),
  .pipeline_empty (pipeline_empty),
  .mover_idle     (mover_idle),
  .mover_active   (mover_active),
  .flush_req      (flush_req),
  .flushing       (u_mover.flushing),
  .scanning       (scanning),
  .scan_index     (scan_index),
  .move_index     (u_mover.move_index),
  .stage_valid    (stage_valid),
  .stage_pixel    (stage_pixel)
);
