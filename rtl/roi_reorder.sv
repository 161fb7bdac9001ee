// ----------------------------------------------------------------------------
// roi_reorder.sv    one-entry hold for the leading sample slot
// ----------------------------------------------------------------------------

module roi_reorder
  import roi_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          sample_valid,
  input  logic                          sample_descriptor,
  input  logic [SLOT_CHANNELS-1:0][9:0] sample_value,
  input  logic [5:0]                    sample_bin,
  input  logic                          sample_row,
  input  logic [3:0]                    sample_lanes,
  input  logic [4:0]                    sample_stamp,
  input  logic                          sample_waited,

  output logic                          head_valid,
  output logic                          head_descriptor,
  output logic [SLOT_CHANNELS-1:0][9:0] head_value,
  output logic [5:0]                    head_bin,
  output logic                          head_row,
  output logic [3:0]                    head_lanes,
  output logic [4:0]                    head_stamp,
  output logic                          head_waited,
  input  logic                          head_take
);

  typedef struct packed {
    logic                          descriptor;
    logic [SLOT_CHANNELS-1:0][9:0] value;
    logic [5:0]                    bin;
    logic                          row;
    logic [3:0]                    lanes;
    logic [4:0]                    stamp;
    logic                          waited;
  } entry_t;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  logic unit_enable;
  logic clk_unit;

  roi_clock_gate u_gate_unit (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_unit)
  );

  // ==========================================================================
  // Held sample
  // ==========================================================================

  // Slot 0 leads slot 1 by at most one pair, because the next pair waits for a
  // held slot 1 sample, so one entry is enough. An empty entry passes the
  // arriving sample straight to the head.
  entry_t arriving;
  entry_t held;
  logic   held_valid;
  logic   take_arriving;
  logic   store;
  logic   clk_held;

  assign arriving      = {sample_descriptor, sample_value, sample_bin, sample_row, sample_lanes, sample_stamp, sample_waited};
  assign take_arriving = head_take & ~held_valid;
  assign store         = sample_valid & ~take_arriving;

  // The select copies equal held_valid, whose register has the slack for
  // the enable, unlike the copies themselves.
  assign unit_enable = store
                       | held_valid
                       | reset_q;

  always_ff @(posedge clk_unit) begin
    if (reset_q) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= store | (held_valid & ~head_take);
    end
  end

  // Copies of the flag for the head multiplexer: one for each lane's value and
  // one for the tags. A single flag drove all 90 select bits through about
  // 230 ps of buffers into the bin sum (run place-3). Each copy holds itself,
  // so synthesis cannot merge them with the flag or with each other.
  logic [SLOT_CHANNELS:0] held_select;

  always_ff @(posedge clk_unit) begin
    if (reset_q) begin
      held_select <= '0;
    end else begin
      for (int copy = 0; copy <= SLOT_CHANNELS; copy++) begin
        held_select[copy] <= store | (held_select[copy] & ~head_take);
      end
    end
  end

  roi_clock_gate u_gate_held (
    .clk       (clk_unit),
    .enable    (store),
    .scan_en   (scan_en),
    .gated_clk (clk_held)
  );

  always_ff @(posedge clk_held) begin
    held <= arriving;
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  entry_t head;

  always_comb begin
    head = held_select[SLOT_CHANNELS] ? held : arriving;
    for (int lane = 0; lane < SLOT_CHANNELS; lane++) begin
      head.value[lane] = held_select[lane] ? held.value[lane] : arriving.value[lane];
    end
  end

  assign head_valid      = held_valid | sample_valid;
  assign head_descriptor = head.descriptor;
  assign head_value      = head.value;
  assign head_bin        = head.bin;
  assign head_row        = head.row;
  assign head_lanes      = head.lanes;
  assign head_stamp      = head.stamp;
  assign head_waited     = head.waited;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (reset_q) ~head_take | head_valid);
  assert property (@(posedge clk) disable iff (reset_q) held_select == {(SLOT_CHANNELS + 1){held_valid}});
  assert property (@(posedge clk) disable iff (reset_q) ~(held_valid & ~head_take & sample_valid));

  // The hold flags change only while the unit clock runs
  assert property (@(posedge clk)
    ((reset_q ? '0 : {(SLOT_CHANNELS + 2){store}} | ({held_select, held_valid} & ~{(SLOT_CHANNELS + 2){head_take}}))
     == {held_select, held_valid}) | unit_enable);

endmodule
