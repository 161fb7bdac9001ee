// ----------------------------------------------------------------------------
// scan_shift_tb.v    shift of every scan chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS   = 16;
  localparam integer MAX_BITS = 8192;
  localparam real    HALF_NS  = 5.0;
  localparam real    RING_LAG = 3.0;

  reg          clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg          scan_en = 1'b1;
  reg  [15:0]  scan_in = 16'd0;
  wire [15:0]  scan_out;

  wire         rpn_tready;
  wire         fill_tready;
  wire [63:0]  pool_tdata;
  wire         pool_tvalid;
  wire         pool_tuser;
  wire         pool_tlast;
  wire         ring_out_valid;
  wire [7:0]   ring_out_data;

  always #(HALF_NS) clk = ~clk;

  // ring_clk lags by a fraction of the period, so its chain is judged on its own edges
  initial begin
    #(RING_LAG);
    forever #(HALF_NS) ring_clk = ~ring_clk;
  end

  erigeron_roi dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rpn_tdata      (64'd0),
    .rpn_tvalid     (1'b0),
    .rpn_tuser      (1'b0),
    .rpn_tlast      (1'b0),
    .rpn_tready     (rpn_tready),
    .fill_tdata     (128'd0),
    .fill_tvalid    (1'b0),
    .fill_tuser     (6'd0),
    .fill_tlast     (1'b0),
    .fill_tready    (fill_tready),
    .pool_tdata     (pool_tdata),
    .pool_tvalid    (pool_tvalid),
    .pool_tuser     (pool_tuser),
    .pool_tlast     (pool_tlast),
    .pool_tready    (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Chain settings
  // ==========================================================================

  integer chains;
  integer length [0:CHAINS-1];
  integer bits   [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  integer ring   [0:CHAINS-1];
  integer seed;
  integer last_clock;
  integer chain_index;
  integer setting;
  reg     settings_read = 1'b0;

  initial begin
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      $fatal(1, "SHIFT settings: +chains=%0d missing or not %0d", chains, CHAINS);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    last_clock = 0;
    for (chain_index = 0; chain_index < CHAINS; chain_index = chain_index + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain_index), setting))
        $fatal(1, "SHIFT settings: chain %0d has no length", chain_index);
      length[chain_index] = setting;
      if (!$value$plusargs($sformatf("bits%0d=%%d", chain_index), setting))
        $fatal(1, "SHIFT settings: chain %0d has no bit count", chain_index);
      bits[chain_index] = setting;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain_index), setting))
        $fatal(1, "SHIFT settings: chain %0d has no inversion", chain_index);
      invert[chain_index] = setting;
      if (!$value$plusargs($sformatf("ring%0d=%%d", chain_index), setting))
        $fatal(1, "SHIFT settings: chain %0d has no clock", chain_index);
      ring[chain_index] = setting;
      if (length[chain_index] < 1 || bits[chain_index] <= length[chain_index] || bits[chain_index] > MAX_BITS)
        $fatal(1, "SHIFT settings: chain %0d length %0d bits %0d", chain_index, length[chain_index], bits[chain_index]);
      if (length[chain_index] + bits[chain_index] > last_clock)
        last_clock = length[chain_index] + bits[chain_index];
    end
    settings_read = 1'b1;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Resets are applied for eight clocks and then released while shifting goes on, so
  // shifting is seen both in and out of reset.
  initial begin
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (8) @(posedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // ==========================================================================
  // Chains
  // ==========================================================================

  reg [CHAINS-1:0] chain_done = {CHAINS{1'b0}};

  genvar chain;
  generate
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin : g_chain
      wire        chain_clk = ring[chain] ? ring_clk : clk;
      reg         pattern [0:MAX_BITS-1];
      integer     edges;
      integer     index;
      integer     matched;
      integer     mismatched;
      integer     first_mismatch;
      integer     chain_seed;

      initial begin
        wait (settings_read);
        chain_seed = seed * 7919 + chain;
        for (index = 0; index < MAX_BITS; index = index + 1)
          pattern[index] = $random(chain_seed);
        edges = 0;
        matched = 0;
        mismatched = 0;
        first_mismatch = -1;
        scan_in[chain] = pattern[0];
      end

      always @(posedge chain_clk)
        if (settings_read)
          edges <= edges + 1;

      // After n rising edges, bit n - length of the pattern is at scan_out
      always @(negedge chain_clk)
        if (settings_read && !chain_done[chain]) begin
          index = edges - length[chain];
          if (index >= 0 && index < bits[chain]) begin
            if (scan_out[chain] === (pattern[index] ^ invert[chain][0])) begin
              matched = matched + 1;
            end else begin
              mismatched = mismatched + 1;
              if (first_mismatch < 0)
                first_mismatch = index;
            end
          end
          if (index + 1 >= bits[chain]) begin
            $display("SHIFT chain %0d length %0d bits %0d matched %0d mismatched %0d first_mismatch %0d",
                     chain, length[chain], bits[chain], matched, mismatched, first_mismatch);
            chain_done[chain] = 1'b1;
          end
          scan_in[chain] = edges < MAX_BITS ? pattern[edges] : 1'b0;
        end
    end
  endgenerate

  // ==========================================================================
  // End and watchdog
  // ==========================================================================

  initial begin
    wait (settings_read);
    wait (&chain_done);
    $display("SHIFT DONE");
    $finish;
  end

  initial begin
    wait (settings_read);
    #((last_clock + 16) * 2 * HALF_NS + RING_LAG);
    $display("SHIFT WATCHDOG after %0d clocks", last_clock + 16);
    $finish;
  end

endmodule
