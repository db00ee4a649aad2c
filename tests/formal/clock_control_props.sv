module clock_control_props (
  input logic clk,
  input logic core_rst_n,
  input logic test_mode,
  input logic [4:0] ring,
  input logic [4:0] scan_enable,
  input logic [4:0] gate_enable
);

  logic any_scan;

  assign any_scan = |scan_enable;

  // out of reset for the last five cycles, so every $past below is defined
  logic [4:0] released;
  logic settled;

  logic first;

  initial begin
    released = '0;
    first = 1'b1;
  end

  always_ff @(posedge clk) begin
    released <= {released[3:0], core_rst_n};
    first <= 1'b0;
  end

  assign settled = core_rst_n && (released == 5'b11111);

  // start from reset
  initial_reset: assume property (@(posedge clk) !first || !core_rst_n);

  // the test controller holds test_mode through a session
  test_mode_static: assume property (@(posedge clk) test_mode == $past(test_mode));

  // the first copy takes scan_en only at the top group's slot
  first_copy_at_top_slot: assert property (@(posedge clk)
    !settled || (scan_enable[0] == $past(scan_enable[0])) || $past(ring[4]));

  // while shifting, the top slot comes four cycles after slice0's
  top_slot_after_slice0: assert property (@(posedge clk)
    !settled || !(ring[4] && $past(any_scan) && $past(any_scan, 2) && $past(any_scan, 3) && $past(any_scan, 4)) || $past(ring[0], 4));

  // each later copy moves one slot after the one before it
  for (genvar g = 1; g < 5; g++) begin : g_copy
    copy_at_slot: assert property (@(posedge clk)
      !settled || (scan_enable[g] == $past(scan_enable[g])) || ($past(ring[g - 1]) && scan_enable[g] == $past(scan_enable[g - 1])));
  end

  // one common capture: a group whose copy is low is clocked only on edges that clock all five
  for (genvar g = 0; g < 5; g++) begin : g_capture
    common_capture: assert property (@(posedge clk)
      !settled || !test_mode || scan_enable[g] || !gate_enable[g] || (gate_enable == 5'b11111));
  end

endmodule

bind clock_control clock_control_props u_props (
  .clk         (clk),
  .core_rst_n  (core_rst_n),
  .test_mode   (test_mode),
  .ring        (ring),
  .scan_enable (scan_enable),
  .gate_enable (gate_enable)
);
