// ----------------------------------------------------------------------------
// latency_gate_tb.v    replay of recorded bench inputs into a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module latency_gate_tb;

  localparam real HALF_NS      = 0.5;
  localparam real RING_HALF_NS = 2.5;
  localparam real INPUT_LAG_NS = 0.1;

  // Clocks start low and toggle as in erigeron_roi_tb, so both rise together every fifth cycle.
  reg clk = 1'b0;
  reg ring_clk = 1'b0;

  always #(HALF_NS) clk = ~clk;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  // Same bit order as the recording in latency_gate_record.sv
  reg  [231:0] inputs = 232'd0;

  wire         rpn_tready;
  wire         fill_tready;
  wire [63:0]  pool_tdata;
  wire         pool_tvalid;
  wire         pool_tuser;
  wire         pool_tlast;
  wire         ring_out_valid;
  wire [7:0]   ring_out_data;
  wire [15:0]  scan_out;

  erigeron_roi dut (
    .clk            (clk),
    .rst_n          (inputs[231]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (inputs[230]),
    .rpn_tdata      (inputs[229:166]),
    .rpn_tvalid     (inputs[165]),
    .rpn_tuser      (inputs[164]),
    .rpn_tlast      (inputs[163]),
    .rpn_tready     (rpn_tready),
    .fill_tdata     (inputs[162:35]),
    .fill_tvalid    (inputs[34]),
    .fill_tuser     (inputs[33:28]),
    .fill_tlast     (inputs[27]),
    .fill_tready    (fill_tready),
    .pool_tdata     (pool_tdata),
    .pool_tvalid    (pool_tvalid),
    .pool_tuser     (pool_tuser),
    .pool_tlast     (pool_tlast),
    .pool_tready    (inputs[26]),
    .ring_in_valid  (inputs[25]),
    .ring_in_data   (inputs[24:17]),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (inputs[16]),
    .scan_in        (inputs[15:0]),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Macro pins
  // ==========================================================================

  wire [7:0]  bank_enable;
  wire [7:0]  bank_write;
  wire [63:0] bank_address;

  assign bank_enable[0]        = dut.\u_bank_0.u_ram .ce_in;
  assign bank_enable[1]        = dut.\u_bank_1.u_ram .ce_in;
  assign bank_enable[2]        = dut.\u_bank_2.u_ram .ce_in;
  assign bank_enable[3]        = dut.\u_bank_3.u_ram .ce_in;
  assign bank_enable[4]        = dut.\u_bank_4.u_ram .ce_in;
  assign bank_enable[5]        = dut.\u_bank_5.u_ram .ce_in;
  assign bank_enable[6]        = dut.\u_bank_6.u_ram .ce_in;
  assign bank_enable[7]        = dut.\u_bank_7.u_ram .ce_in;
  assign bank_write[0]         = dut.\u_bank_0.u_ram .we_in;
  assign bank_write[1]         = dut.\u_bank_1.u_ram .we_in;
  assign bank_write[2]         = dut.\u_bank_2.u_ram .we_in;
  assign bank_write[3]         = dut.\u_bank_3.u_ram .we_in;
  assign bank_write[4]         = dut.\u_bank_4.u_ram .we_in;
  assign bank_write[5]         = dut.\u_bank_5.u_ram .we_in;
  assign bank_write[6]         = dut.\u_bank_6.u_ram .we_in;
  assign bank_write[7]         = dut.\u_bank_7.u_ram .we_in;
  assign bank_address[7:0]     = dut.\u_bank_0.u_ram .addr_in;
  assign bank_address[15:8]    = dut.\u_bank_1.u_ram .addr_in;
  assign bank_address[23:16]   = dut.\u_bank_2.u_ram .addr_in;
  assign bank_address[31:24]   = dut.\u_bank_3.u_ram .addr_in;
  assign bank_address[39:32]   = dut.\u_bank_4.u_ram .addr_in;
  assign bank_address[47:40]   = dut.\u_bank_5.u_ram .addr_in;
  assign bank_address[55:48]   = dut.\u_bank_6.u_ram .addr_in;
  assign bank_address[63:56]   = dut.\u_bank_7.u_ram .addr_in;

  wire [10:0] status = {rpn_tready, fill_tready, ring_out_valid,
                        ring_out_valid ? ring_out_data : 8'h00};

  // ==========================================================================
  // Memory contents at power-up
  // ==========================================================================

  // Zero, as in the RTL run
  integer word;

  initial begin
    for (word = 0; word < 256; word = word + 1) begin
      dut.\u_bank_0.u_ram .mem[word] = 64'd0;
      dut.\u_bank_1.u_ram .mem[word] = 64'd0;
      dut.\u_bank_2.u_ram .mem[word] = 64'd0;
      dut.\u_bank_3.u_ram .mem[word] = 64'd0;
      dut.\u_bank_4.u_ram .mem[word] = 64'd0;
      dut.\u_bank_5.u_ram .mem[word] = 64'd0;
      dut.\u_bank_6.u_ram .mem[word] = 64'd0;
      dut.\u_bank_7.u_ram .mem[word] = 64'd0;
    end
    for (word = 0; word < 64; word = word + 1) begin
      dut.\u_box_store.u_ram .mem[word] = 64'd0;
      dut.\u_kept_store.u_ram .mem[word] = 64'd0;
    end
  end

  // ==========================================================================
  // Stimulus file
  // ==========================================================================

  integer     stimulus;
  integer     trace;
  integer     last_cycle;
  integer     progress;
  integer     cycle;
  integer     bank;
  integer     fields;
  integer     next_cycle;
  reg [231:0] next_inputs;
  reg         have_next;
  reg [10:0]  status_last;
  reg [1023:0] stimulus_path;
  reg [1023:0] trace_path;

  task read_next;
    begin
      fields = $fscanf(stimulus, "%d %h\n", next_cycle, next_inputs);
      have_next = (fields == 2);
      if (!have_next && !$feof(stimulus)) begin
        $display("REPLAY ERROR unreadable stimulus line after cycle %0d", next_cycle);
        $finish;
      end
    end
  endtask

  // Inputs of cycle n hold from just after rising edge n-1 up to edge n
  task apply(input integer upto);
    begin
      while (have_next && next_cycle <= upto) begin
        inputs = next_inputs;
        read_next;
      end
    end
  endtask

  // ==========================================================================
  // Replay and trace, values before each rising edge
  // ==========================================================================

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("trace=%s", trace_path)
        || !$value$plusargs("cycles=%d", last_cycle)) begin
      $display("REPLAY ERROR +stimulus, +trace and +cycles are required");
      $finish;
    end
    if (!$value$plusargs("progress=%d", progress))
      progress = 5000;
    stimulus = $fopen(stimulus_path, "r");
    trace = $fopen(trace_path, "w");
    if (stimulus == 0 || trace == 0) begin
      $display("REPLAY ERROR cannot open %0s or %0s", stimulus_path, trace_path);
      $finish;
    end

    read_next;
    if (!have_next || next_cycle != 1) begin
      $display("REPLAY ERROR the stimulus does not start at cycle 1");
      $finish;
    end
    apply(1);
    cycle = 0;

    forever begin
      @(posedge clk);
      cycle = cycle + 1;

      for (bank = 0; bank < 8; bank = bank + 1)
        if (bank_enable[bank] !== 1'b0)
          $fdisplay(trace, "B %0d %0d %b %b %h", cycle, bank, bank_enable[bank], bank_write[bank],
                    bank_address[8*bank +: 8]);

      if (pool_tvalid !== 1'b0)
        $fdisplay(trace, "P %0d %b %b %b %b %h", cycle, pool_tvalid, inputs[26], pool_tuser, pool_tlast,
                  pool_tdata);

      if (cycle == 1 || status !== status_last)
        $fdisplay(trace, "S %0d %b %b %b %h", cycle, status[10], status[9], status[8], status[7:0]);
      status_last = status;

      if (cycle % progress == 0) begin
        $display("REPLAY cycle %0d at %0t", cycle, $time);
        $fflush(trace);
      end

      if (cycle >= last_cycle) begin
        if (have_next) begin
          $display("REPLAY ERROR stimulus left beyond cycle %0d", last_cycle);
          $finish;
        end
        $fdisplay(trace, "E %0d", cycle);
        $fclose(trace);
        $display("REPLAY DONE %0d cycles", cycle);
        $finish;
      end

      #(INPUT_LAG_NS);
      apply(cycle + 1);
    end
  end

endmodule
