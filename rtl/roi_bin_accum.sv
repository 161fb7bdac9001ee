// ----------------------------------------------------------------------------
// roi_bin_accum.sv    four-sample sum, divide by four, round, saturate
// ----------------------------------------------------------------------------

module roi_bin_accum
  import roi_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     scan_en,

  input  logic [SLOTS-1:0]                         head_valid,
  input  logic [SLOTS-1:0]                         head_descriptor,
  input  logic [SLOTS-1:0][SLOT_CHANNELS-1:0][9:0] head_value,
  input  logic [SLOTS-1:0][5:0]                    head_bin,
  input  logic [SLOTS-1:0]                         head_row,
  input  logic [SLOTS-1:0][3:0]                    head_lanes,
  input  logic [SLOTS-1:0][4:0]                    head_stamp,
  input  logic [SLOTS-1:0]                         head_waited,
  output logic [SLOTS-1:0]                         head_take,

  output logic                                     bin_valid,
  output logic                                     bin_descriptor,
  output logic [WORD_BITS-1:0]                     bin_data,
  output logic                                     bin_last,
  output logic [4:0]                               bin_stamp,
  output logic                                     bin_waited
);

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
  // Head pairing
  // ==========================================================================

  logic tags_match;
  logic pair_fire;
  logic fire_first_row;
  logic fire_second_row;
  logic fire_descriptor;

  assign tags_match      = (head_descriptor[0] == head_descriptor[1]) & (head_bin[0] == head_bin[1])
                           & (head_row[0] == head_row[1]);
  assign pair_fire       = head_valid[0] & head_valid[1] & tags_match;
  assign head_take       = {SLOTS{pair_fire}};
  assign fire_first_row  = pair_fire & ~head_row[0];
  assign fire_second_row = pair_fire & head_row[0];
  assign fire_descriptor = fire_first_row & head_descriptor[0];

  // fire_descriptor is part of fire_first_row and needs no term of its own.
  assign unit_enable = fire_first_row
                       | fire_second_row
                       | bin_valid
                       | reset_q;

  // ==========================================================================
  // First row partial sums
  // ==========================================================================

  logic                                partial_valid;
  logic [5:0]                          partial_bin;
  logic [4:0]                          partial_stamp;
  logic                                partial_waited;
  logic [SLOT_CHANNELS-1:0][10:0]      partial_sum;
  logic                                clk_partial;

  roi_clock_gate u_gate_partial (
    .clk       (clk_unit),
    .enable    (fire_first_row),
    .scan_en   (scan_en),
    .gated_clk (clk_partial)
  );

  always_ff @(posedge clk_partial) begin
    partial_bin    <= head_bin[0];
    partial_stamp  <= head_stamp[0];
    partial_waited <= head_waited[0] | head_waited[1];
    for (int lane = 0; lane < SLOT_CHANNELS; lane++) begin
      partial_sum[lane] <= 11'($signed(head_value[0][lane])) + 11'($signed(head_value[1][lane]));
    end
  end

  always_ff @(posedge clk_unit) begin
    if (reset_q) begin
      partial_valid <= 1'b0;
    end else if (fire_first_row) begin
      partial_valid <= 1'b1;
    end else if (fire_second_row) begin
      partial_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Bin sum, cycle 8
  // ==========================================================================

  logic [WORD_BITS-1:0] bin_value;

  always_comb begin
    for (int lane = 0; lane < SLOT_CHANNELS; lane++) begin
      logic signed [11:0] total;
      logic               round_up;
      logic signed [8:0]  rounded;

      total    = 12'($signed(partial_sum[lane])) + 12'($signed(head_value[0][lane]))
                 + 12'($signed(head_value[1][lane]));
      round_up = total[3] & ((|total[2:0]) | total[4]);
      rounded  = 9'($signed(total[11:4])) + 9'(round_up);
      if (4'(lane) >= head_lanes[0]) begin
        bin_value[8*lane +: 8] = 8'h00;
      end else if (rounded > 9'sd127) begin
        bin_value[8*lane +: 8] = 8'h7f;
      end else if (rounded < -9'sd128) begin
        bin_value[8*lane +: 8] = 8'h80;
      end else begin
        bin_value[8*lane +: 8] = rounded[7:0];
      end
    end
  end

  logic clk_bin;

  roi_clock_gate u_gate_bin (
    .clk       (clk_unit),
    .enable    (fire_second_row | fire_descriptor),
    .scan_en   (scan_en),
    .gated_clk (clk_bin)
  );

  always_ff @(posedge clk_bin) begin
    bin_descriptor <= fire_descriptor;
    bin_data       <= bin_value;
    bin_last       <= fire_second_row & (head_bin[0] == 6'd48);
    bin_stamp      <= partial_stamp;
    bin_waited     <= partial_waited | head_waited[0] | head_waited[1];
  end

  always_ff @(posedge clk_unit) begin
    if (reset_q) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= fire_second_row | fire_descriptor;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (reset_q) ~(head_valid[0] & head_valid[1]) | tags_match);

  // Slot 1 has no queue, so its sample must be taken in the cycle it arrives.
  assert property (@(posedge clk) disable iff (reset_q) ~head_valid[1] | head_take[1]);
  assert property (@(posedge clk) disable iff (reset_q)
    ~fire_second_row | (partial_valid & (partial_bin == head_bin[0])));
  assert property (@(posedge clk) disable iff (reset_q) ~fire_first_row | ~partial_valid);
  assert property (@(posedge clk) disable iff (reset_q) ~pair_fire | (head_lanes[0] == head_lanes[1]));

  // Slots of a pair that met no hold left the bank registers together.
  assert property (@(posedge clk) disable iff (reset_q)
    ~(pair_fire & ~head_waited[0] & ~head_waited[1]) | (head_stamp[0] == head_stamp[1]));

  // The bin valid changes only while the unit clock runs
  assert property (@(posedge clk)
    ((reset_q ? 1'b0 : fire_second_row | fire_descriptor) == bin_valid) | unit_enable);

endmodule
