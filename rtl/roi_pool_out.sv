// ----------------------------------------------------------------------------
// roi_pool_out.sv    output queue and pooled-feature stream master
// ----------------------------------------------------------------------------

module roi_pool_out
  import roi_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 bin_valid,
  input  logic                 bin_descriptor,
  input  logic [WORD_BITS-1:0] bin_data,
  input  logic                 bin_last,
  input  logic [4:0]           bin_stamp,
  input  logic                 bin_waited,
  input  logic [WORD_BITS-1:0] descriptor_data,
  input  logic [4:0]           issue_time,

  output logic                 pool_tvalid,
  output logic [WORD_BITS-1:0] pool_tdata,
  output logic                 pool_tuser,
  output logic                 pool_tlast,
  input  logic                 pool_tready,

  output logic                 credit_return,
  output logic                 out_busy
);

  localparam int LATENCY_LIMIT = 12;

  typedef struct packed {
    logic                 user;
    logic                 last;
    logic [WORD_BITS-1:0] data;
  } beat_t;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ==========================================================================
  // Arriving beat
  // ==========================================================================

  // The descriptor register of roi_sample_gen is reloaded only at the next
  // proposal, 98 pairs after this token, so it is still current here.
  beat_t arriving;

  assign arriving = {bin_descriptor, bin_last, bin_descriptor ? descriptor_data : bin_data};

  // ==========================================================================
  // Queue control
  // ==========================================================================

  logic [$clog2(OUT_QUEUE)-1:0] read_pointer;
  logic [$clog2(OUT_QUEUE)-1:0] write_pointer;
  logic [$clog2(OUT_QUEUE):0]   count;
  logic                         queue_empty;
  logic                         output_free;
  logic                         load_arriving;
  logic                         load_queued;
  logic                         push;

  assign queue_empty   = (count == '0);
  assign output_free   = ~pool_tvalid | pool_tready;
  assign load_arriving = bin_valid & output_free & queue_empty;
  assign load_queued   = output_free & ~queue_empty;
  assign push          = bin_valid & ~load_arriving;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (load_queued) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      count <= count + ($clog2(OUT_QUEUE)+1)'(push) - ($clog2(OUT_QUEUE)+1)'(load_queued);
    end
  end

  // ==========================================================================
  // Queue entries
  // ==========================================================================

  beat_t [OUT_QUEUE-1:0] entry;

  for (genvar index = 0; index < OUT_QUEUE; index++) begin : g_entry
    logic clk_entry;

    roi_clock_gate u_gate_entry (
      .clk       (clk),
      .enable    (push & (write_pointer == $clog2(OUT_QUEUE)'(index))),
      .scan_en   (scan_en),
      .gated_clk (clk_entry)
    );

    beat_t stored;

    always_ff @(posedge clk_entry) begin
      stored <= arriving;
    end

    assign entry[index] = stored;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  beat_t outgoing;
  logic  clk_output;

  assign outgoing = load_queued ? entry[read_pointer] : arriving;

  roi_clock_gate u_gate_output (
    .clk       (clk),
    .enable    (load_arriving | load_queued),
    .scan_en   (scan_en),
    .gated_clk (clk_output)
  );

  always_ff @(posedge clk_output) begin
    pool_tuser <= outgoing.user;
    pool_tlast <= outgoing.last;
    pool_tdata <= outgoing.data;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pool_tvalid   <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (output_free) begin
        pool_tvalid <= load_arriving | load_queued;
      end
      credit_return <= pool_tvalid & pool_tready;
    end
  end

  assign out_busy = pool_tvalid | ~queue_empty;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (reset_q) ~(count == ($clog2(OUT_QUEUE)+1)'(OUT_QUEUE)) | (~push | load_queued));

  // Bank address register of the first sample to the output register
  assert property (@(posedge clk) disable iff (reset_q)
    ~(load_arriving & ~bin_descriptor & ~bin_waited) | (5'(issue_time - bin_stamp) <= 5'(LATENCY_LIMIT)));

endmodule
