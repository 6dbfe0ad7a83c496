// Ring packets through one vector_rename node, recorded for a replay on a later release
`timescale 1ns/1ps

module ring_replay_capture;

  localparam MAX_PACKETS = 4096;

  // Clocks, with the bench's periods and phase
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;

  always #0.5555 core_clk = !core_clk;

  initial begin
    #2.5;
    forever #5 ring_clk = !ring_clk;
  end

  // Ports, with the core side idle
  reg          core_rst_n = 1'b0;
  reg  [3:0]   dispatch_valid = 4'd0;
  reg  [551:0] dispatch_instr = 552'd0;
  reg          uop_ready = 1'b1;
  reg  [3:0]   writeback_valid = 4'd0;
  reg  [31:0]  writeback_tag = 32'd0;
  reg  [2:0]   retire_count = 3'd0;
  reg          retire_exception = 1'b0;
  reg          retire_trim_valid = 1'b0;
  reg  [8:0]   retire_trim_vl = 9'd0;
  reg          branch_valid = 1'b0;
  reg          branch_mispredict = 1'b0;
  reg  [4:0]   branch_id = 5'd0;
  reg          ring_rst_n = 1'b0;
  reg          ring_in_valid = 1'b0;
  reg  [31:0]  ring_in_data = 32'd0;
  reg          scan_en = 1'b0;
  reg  [7:0]   scan_in = 8'd0;
  wire [3:0]   dispatch_ready;
  wire         vl_result_valid;
  wire [8:0]   vl_result_vl;
  wire [7:0]   vl_result_rd;
  wire [3:0]   uop_valid;
  wire [359:0] uop_data;
  wire [3:0]   uop_scalar_valid;
  wire [255:0] uop_scalar_data;
  wire         ring_out_valid;
  wire [31:0]  ring_out_data;
  wire [7:0]   scan_out;

  vector_rename dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .dispatch_valid    (dispatch_valid),
    .dispatch_instr    (dispatch_instr),
    .dispatch_ready    (dispatch_ready),
    .vl_result_valid   (vl_result_valid),
    .vl_result_vl      (vl_result_vl),
    .vl_result_rd      (vl_result_rd),
    .uop_valid         (uop_valid),
    .uop_data          (uop_data),
    .uop_scalar_valid  (uop_scalar_valid),
    .uop_scalar_data   (uop_scalar_data),
    .uop_ready         (uop_ready),
    .writeback_valid   (writeback_valid),
    .writeback_tag     (writeback_tag),
    .retire_count      (retire_count),
    .retire_exception  (retire_exception),
    .retire_trim_valid (retire_trim_valid),
    .retire_trim_vl    (retire_trim_vl),
    .branch_valid      (branch_valid),
    .branch_mispredict (branch_mispredict),
    .branch_id         (branch_id),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Requests, one a ring cycle
  reg [31:0] requests [0:MAX_PACKETS - 1];
  reg [1023:0] request_file;
  integer count;
  integer sent;
  integer cycle;
  integer first_cycle;

  initial begin
    if (!$value$plusargs("requests=%s", request_file)) begin
      $display("ERROR no +requests file");
      $finish;
    end
    if (!$value$plusargs("count=%d", count)) begin
      $display("ERROR no +count");
      $finish;
    end
    $readmemh(request_file, requests, 0, count - 1);
  end

  // Both resets, then time for the first count samples
  initial begin
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    cycle = 0;
    sent = 0;
    first_cycle = 80;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // Drive at the falling edge, and sample the output there too
  always @(negedge ring_clk) begin
    cycle = cycle + 1;
    if (ring_out_valid === 1'b1 && cycle - 2 >= first_cycle && cycle - 2 < first_cycle + count)
      $display("out %0d %h", cycle - 2 - first_cycle, ring_out_data);
    else if (ring_out_valid !== 1'b0 && cycle > 8)
      $display("ERROR ring_out_valid %b in ring cycle %0d", ring_out_valid, cycle);
    if (cycle >= first_cycle && sent < count) begin
      ring_in_valid = 1'b1;
      ring_in_data = requests[sent];
      sent = sent + 1;
    end
    else begin
      ring_in_valid = 1'b0;
      ring_in_data = 32'd0;
    end
    if (cycle == first_cycle + count + 4) begin
      $display("done %0d", count);
      $finish;
    end
  end

endmodule
