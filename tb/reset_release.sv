`timescale 1ns/1ps

module reset_release (
  input  logic    clk,
  input  logic    test_mode,
  input  logic    rst_n,
  input  var real skew_ns,
  input  logic    mem_rd_data_ready
);

  // the core leaves reset on the second clk edge after rst_n rises, so its registered outputs
  // first change on the third; a rise within a picosecond of an edge leaves the count open.
  // In test mode the synchronizer is bypassed and the first edge sets the output. Only that
  // edge is judged there, since later edges may be shift edges
  localparam int FIRST_EDGE = 3;
  localparam int FIRST_EDGE_TEST = 1;
  localparam real EDGE_MARGIN_NS = 0.001;

  int errors;
  bit reset_seen;
  bit running;
  bit counted;
  bit reported;
  int edges;
  real last_edge_ns;

  initial begin
    errors = 0;
    reset_seen = 0;
    running = 0;
    counted = 0;
    reported = 0;
    edges = 0;
    last_edge_ns = -1.0;
  end

  function automatic void report(string message);
    $display("ERROR %0t ps: %s", $time, message);
    errors++;
  endfunction

  always @(negedge rst_n) begin
    reset_seen = 1;
    running = 0;
  end

  always @(posedge rst_n) begin
    if (reset_seen) begin
      running = 1;
      edges = 0;
      reported = 0;
      counted = ($realtime - last_edge_ns) > EDGE_MARGIN_NS;
    end
  end

  always @(posedge clk) begin
    last_edge_ns = $realtime;
    if (running) begin
      edges++;
    end
    #(skew_ns);
    if (running && rst_n && !reported && test_mode) begin
      if (edges == FIRST_EDGE_TEST && mem_rd_data_ready !== 1'b1) begin
        report($sformatf("mem_rd_data_ready %b after the first clk edge that follows the rise of rst_n in test mode", mem_rd_data_ready));
      end
      reported = 1;
    end
    if (running && rst_n && !reported) begin
      // held at 1 from the end of the reset
      if (edges < FIRST_EDGE && counted && mem_rd_data_ready !== 1'b0) begin
        report($sformatf("mem_rd_data_ready high %0d clk edges after rst_n rose, before the core left reset", edges));
        reported = 1;
      end
      if (edges >= FIRST_EDGE && mem_rd_data_ready !== 1'b1) begin
        report($sformatf("mem_rd_data_ready %b %0d clk edges after rst_n rose, where it is held at 1 from the end of the reset", mem_rd_data_ready, edges));
        reported = 1;
      end
    end
  end

endmodule
