// ----------------------------------------------------------------------------
// latency_gate_record.sv    bench run traced at ports, bank pins, bins
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module latency_gate_record;

  erigeron_roi_tb bench ();

  // ==========================================================================
  // Trace file
  // ==========================================================================

  string  path;
  int     trace;
  longint cycle;

  initial begin
    if (!$value$plusargs("trace=%s", path))
      $fatal(1, "RECORD no +trace=FILE given");
    trace = $fopen(path, "w");
    if (trace == 0)
      $fatal(1, "RECORD cannot write %s", path);
    cycle = 0;
  end

  final begin
    $fdisplay(trace, "E %0d", cycle);
    $fclose(trace);
  end

  // ==========================================================================
  // Port inputs
  // ==========================================================================

  // Same bit order as the replay in latency_gate_tb.v
  logic [231:0] inputs;
  logic [231:0] inputs_middle;
  logic [231:0] inputs_last;

  assign inputs = {bench.rst_n, bench.ring_rst_n,
                   bench.rpn_tdata, bench.rpn_tvalid, bench.rpn_tuser, bench.rpn_tlast,
                   bench.fill_tdata, bench.fill_tvalid, bench.fill_tuser, bench.fill_tlast,
                   bench.pool_tready, bench.ring_in_valid, bench.ring_in_data,
                   bench.scan_en, bench.scan_in};

  // The replay changes inputs once per cycle, just after the rising edge. An input that
  // changes at any other time would be replayed wrongly, so it is reported.
  always @(negedge bench.clk)
    inputs_middle = inputs;

  // ==========================================================================
  // Macro pins and outputs
  // ==========================================================================

  logic [7:0]      bank_enable;
  logic [7:0]      bank_write;
  logic [7:0][7:0] bank_address;

  assign bank_enable[0]  = bench.dut.u_bank_0.u_ram.ce_in;
  assign bank_enable[1]  = bench.dut.u_bank_1.u_ram.ce_in;
  assign bank_enable[2]  = bench.dut.u_bank_2.u_ram.ce_in;
  assign bank_enable[3]  = bench.dut.u_bank_3.u_ram.ce_in;
  assign bank_enable[4]  = bench.dut.u_bank_4.u_ram.ce_in;
  assign bank_enable[5]  = bench.dut.u_bank_5.u_ram.ce_in;
  assign bank_enable[6]  = bench.dut.u_bank_6.u_ram.ce_in;
  assign bank_enable[7]  = bench.dut.u_bank_7.u_ram.ce_in;
  assign bank_write[0]   = bench.dut.u_bank_0.u_ram.we_in;
  assign bank_write[1]   = bench.dut.u_bank_1.u_ram.we_in;
  assign bank_write[2]   = bench.dut.u_bank_2.u_ram.we_in;
  assign bank_write[3]   = bench.dut.u_bank_3.u_ram.we_in;
  assign bank_write[4]   = bench.dut.u_bank_4.u_ram.we_in;
  assign bank_write[5]   = bench.dut.u_bank_5.u_ram.we_in;
  assign bank_write[6]   = bench.dut.u_bank_6.u_ram.we_in;
  assign bank_write[7]   = bench.dut.u_bank_7.u_ram.we_in;
  assign bank_address[0] = bench.dut.u_bank_0.u_ram.addr_in;
  assign bank_address[1] = bench.dut.u_bank_1.u_ram.addr_in;
  assign bank_address[2] = bench.dut.u_bank_2.u_ram.addr_in;
  assign bank_address[3] = bench.dut.u_bank_3.u_ram.addr_in;
  assign bank_address[4] = bench.dut.u_bank_4.u_ram.addr_in;
  assign bank_address[5] = bench.dut.u_bank_5.u_ram.addr_in;
  assign bank_address[6] = bench.dut.u_bank_6.u_ram.addr_in;
  assign bank_address[7] = bench.dut.u_bank_7.u_ram.addr_in;

  logic [10:0] status;
  logic [10:0] status_last;

  assign status = {bench.rpn_tready, bench.fill_tready, bench.ring_out_valid,
                   bench.ring_out_valid ? bench.ring_out_data : 8'h00};

  // ==========================================================================
  // First samples and bins
  // ==========================================================================

  // Pairs and bins stay in order from the arbiter to the east port, so the oldest first-row
  // issue belongs to the next bin. The descriptor token is also the first row of bin 0 of its
  // proposal. The bin's stamp must equal that issue's time.
  typedef struct {
    longint       cycle;
    logic [4:0]   time_stamp;
    logic [7:0]   need;
    logic [63:0]  address;
  } issue_t;

  issue_t pending [$];
  issue_t first;

  // ==========================================================================
  // Per cycle, values before the rising edge
  // ==========================================================================

  always @(posedge bench.clk) begin
    cycle = cycle + 1;

    if (cycle == 1 || inputs !== inputs_last)
      $fdisplay(trace, "I %0d %h", cycle, inputs);
    if (cycle > 1 && inputs !== inputs_middle)
      $fdisplay(trace, "ERROR inputs changed inside cycle %0d", cycle);
    inputs_last = inputs;

    for (int bank = 0; bank < 8; bank++)
      if (bank_enable[bank] !== 1'b0)
        $fdisplay(trace, "B %0d %0d %b %b %h", cycle, bank, bank_enable[bank], bank_write[bank],
                  bank_address[bank]);

    if (bench.pool_tvalid !== 1'b0)
      $fdisplay(trace, "P %0d %b %b %b %b %h", cycle, bench.pool_tvalid, bench.pool_tready,
                bench.pool_tuser, bench.pool_tlast, bench.pool_tdata);

    if (cycle == 1 || status !== status_last)
      $fdisplay(trace, "S %0d %b %b %b %h", cycle, status[10], status[9], status[8], status[7:0]);
    status_last = status;

    if (!bench.dut.u_pool_out.reset_q && bench.dut.u_pool_out.bin_valid
        && !bench.dut.u_pool_out.bin_descriptor) begin
      if (pending.size() == 0) begin
        $fdisplay(trace, "ERROR bin at cycle %0d has no first-row issue", cycle);
      end else begin
        first = pending.pop_front();
        $fdisplay(trace, "N %0d %0d %0d %0d %0d %b %b %h %h", first.cycle, cycle, first.time_stamp,
                  bench.dut.u_pool_out.bin_stamp, bench.dut.u_pool_out.issue_time,
                  bench.dut.u_pool_out.bin_waited, bench.dut.u_pool_out.load_arriving,
                  first.need, first.address);
      end
    end

    if (bench.dut.u_bank_arbiter.reset_q) begin
      pending.delete();
    end else if (bench.dut.u_bank_arbiter.issue[0] && !bench.dut.u_bank_arbiter.held_row) begin
      first.cycle      = cycle;
      first.time_stamp = bench.dut.u_bank_arbiter.issue_time;
      first.need       = bench.dut.u_bank_arbiter.held_need[0];
      first.address    = bench.dut.u_bank_arbiter.held_address[0];
      pending.push_back(first);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Clock gate of the kit, for the RTL run
// ----------------------------------------------------------------------------

// The latch is open while CLK is low, so an enable that a flop changes on the rising edge
// takes effect from the next edge.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enabled;

  always_latch begin
    if (!CLK)
      enabled = ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule
