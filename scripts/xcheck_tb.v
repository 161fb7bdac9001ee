// ----------------------------------------------------------------------------
// xcheck_tb.v    four-state check of control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  reg          clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg  [63:0]  rpn_tdata = 64'd0;
  reg          rpn_tvalid = 1'b0;
  reg          rpn_tuser = 1'b0;
  reg          rpn_tlast = 1'b0;
  wire         rpn_tready;
  reg  [127:0] fill_tdata = 128'd0;
  reg          fill_tvalid = 1'b0;
  reg  [5:0]   fill_tuser = 6'd0;
  reg          fill_tlast = 1'b0;
  wire         fill_tready;
  wire [63:0]  pool_tdata;
  wire         pool_tvalid;
  wire         pool_tuser;
  wire         pool_tlast;
  reg          pool_tready = 1'b1;
  reg          ring_in_valid = 1'b0;
  reg  [7:0]   ring_in_data = 8'd0;
  wire         ring_out_valid;
  wire [7:0]   ring_out_data;
  reg          scan_en = 1'b0;
  reg  [15:0]  scan_in = 16'd0;
  wire [15:0]  scan_out;

  integer cycle;
  integer errors;

  always #0.5 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  erigeron_roi dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rpn_tdata      (rpn_tdata),
    .rpn_tvalid     (rpn_tvalid),
    .rpn_tuser      (rpn_tuser),
    .rpn_tlast      (rpn_tlast),
    .rpn_tready     (rpn_tready),
    .fill_tdata     (fill_tdata),
    .fill_tvalid    (fill_tvalid),
    .fill_tuser     (fill_tuser),
    .fill_tlast     (fill_tlast),
    .fill_tready    (fill_tready),
    .pool_tdata     (pool_tdata),
    .pool_tvalid    (pool_tvalid),
    .pool_tuser     (pool_tuser),
    .pool_tlast     (pool_tlast),
    .pool_tready    (pool_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Control outputs only: data buses may carry unknown words while invalid
  task check_controls;
    begin
      if (^{rpn_tready, fill_tready, pool_tvalid, ring_out_valid, scan_out} === 1'bx) begin
        errors = errors + 1;
        $display("XCHECK unknown at cycle %0d: rpn_tready=%b fill_tready=%b pool_tvalid=%b ring_out_valid=%b scan_out=%b",
                 cycle, rpn_tready, fill_tready, pool_tvalid, ring_out_valid, scan_out);
      end
      if (pool_tvalid === 1'b1 && ^{pool_tuser, pool_tlast} === 1'bx) begin
        errors = errors + 1;
        $display("XCHECK unknown pool_tuser/pool_tlast with pool_tvalid at cycle %0d", cycle);
      end
    end
  endtask

  initial begin
    errors = 0;

    // reset, then 64 quiet cycles
    for (cycle = 0; cycle < 112; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle == 48) begin
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
      if (cycle >= 48)
        check_controls;
    end

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d", errors);
    $finish;
  end

endmodule
