// ----------------------------------------------------------------------------
// roi_lerp_slot.sv    bilinear interpolation lanes of one sample slot
// ----------------------------------------------------------------------------

module roi_lerp_slot
  import roi_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          slot_valid,
  input  logic                          slot_descriptor,
  input  logic [3:0][WORD_BITS-1:0]     slot_neighbor,
  input  logic [SLOT_CHANNELS-1:0][7:0] slot_fraction_x,
  input  logic [7:0]                    slot_fraction_y,
  input  logic [5:0]                    slot_bin,
  input  logic                          slot_row,
  input  logic [3:0]                    slot_lanes,
  input  logic [4:0]                    slot_stamp,
  input  logic                          slot_waited,

  output logic                          sample_valid,
  output logic                          sample_descriptor,
  output logic [SLOT_CHANNELS-1:0][9:0] sample_value,
  output logic [5:0]                    sample_bin,
  output logic                          sample_row,
  output logic [3:0]                    sample_lanes,
  output logic [4:0]                    sample_stamp,
  output logic                          sample_waited
);

  typedef struct packed {
    logic       descriptor;
    logic [5:0] bin;
    logic       row;
    logic [3:0] lanes;
    logic [4:0] stamp;
    logic       waited;
  } tag_t;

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
  // Stage valids and tags, cycles 4 to 7
  // ==========================================================================

  logic       valid_product;
  logic       valid_horizontal;
  logic       valid_vertical;
  tag_t       tag_input;
  tag_t       tag_product;
  tag_t       tag_horizontal;
  tag_t       tag_vertical;
  tag_t       tag_sample;

  // The lane gates enable on their stage valid and a lane count test, so the
  // stage valids cover every gate below.
  assign unit_enable = slot_valid
                       | valid_product
                       | valid_horizontal
                       | valid_vertical
                       | sample_valid
                       | reset_q;

  assign tag_input = {slot_descriptor, slot_bin, slot_row, slot_lanes, slot_stamp, slot_waited};

  always_ff @(posedge clk_unit) begin
    if (reset_q) begin
      valid_product    <= 1'b0;
      valid_horizontal <= 1'b0;
      valid_vertical   <= 1'b0;
      sample_valid     <= 1'b0;
    end else begin
      valid_product    <= slot_valid;
      valid_horizontal <= valid_product;
      valid_vertical   <= valid_horizontal;
      sample_valid     <= valid_vertical;
    end
  end

  logic clk_tag_product;
  logic clk_tag_horizontal;
  logic clk_tag_vertical;
  logic clk_tag_sample;

  roi_clock_gate u_gate_tag_product (
    .clk       (clk_unit),
    .enable    (slot_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_tag_product)
  );

  roi_clock_gate u_gate_tag_horizontal (
    .clk       (clk_unit),
    .enable    (valid_product),
    .scan_en   (scan_en),
    .gated_clk (clk_tag_horizontal)
  );

  roi_clock_gate u_gate_tag_vertical (
    .clk       (clk_unit),
    .enable    (valid_horizontal),
    .scan_en   (scan_en),
    .gated_clk (clk_tag_vertical)
  );

  roi_clock_gate u_gate_tag_sample (
    .clk       (clk_unit),
    .enable    (valid_vertical),
    .scan_en   (scan_en),
    .gated_clk (clk_tag_sample)
  );

  always_ff @(posedge clk_tag_product) begin
    tag_product <= tag_input;
  end

  always_ff @(posedge clk_tag_horizontal) begin
    tag_horizontal <= tag_product;
  end

  always_ff @(posedge clk_tag_vertical) begin
    tag_vertical <= tag_horizontal;
  end

  always_ff @(posedge clk_tag_sample) begin
    tag_sample <= tag_vertical;
  end

  assign sample_descriptor = tag_sample.descriptor;
  assign sample_bin        = tag_sample.bin;
  assign sample_row        = tag_sample.row;
  assign sample_lanes      = tag_sample.lanes;
  assign sample_stamp      = tag_sample.stamp;
  assign sample_waited     = tag_sample.waited;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar lane = 0; lane < SLOT_CHANNELS; lane++) begin : g_lane

    // Lane activity per stage

    logic active_input;
    logic active_product;
    logic active_horizontal;
    logic active_vertical;

    assign active_input      = slot_valid & (4'(lane) < slot_lanes);
    assign active_product    = valid_product & (4'(lane) < tag_product.lanes);
    assign active_horizontal = valid_horizontal & (4'(lane) < tag_horizontal.lanes);
    assign active_vertical   = valid_vertical & (4'(lane) < tag_vertical.lanes);

    logic clk_product;
    logic clk_horizontal;
    logic clk_vertical;
    logic clk_sample;

    roi_clock_gate u_gate_product (
      .clk       (clk_unit),
      .enable    (active_input),
      .scan_en   (scan_en),
      .gated_clk (clk_product)
    );

    roi_clock_gate u_gate_horizontal (
      .clk       (clk_unit),
      .enable    (active_product),
      .scan_en   (scan_en),
      .gated_clk (clk_horizontal)
    );

    roi_clock_gate u_gate_vertical (
      .clk       (clk_unit),
      .enable    (active_horizontal),
      .scan_en   (scan_en),
      .gated_clk (clk_vertical)
    );

    roi_clock_gate u_gate_sample (
      .clk       (clk_unit),
      .enable    (active_vertical),
      .scan_en   (scan_en),
      .gated_clk (clk_sample)
    );

    // Horizontal lerp products, cycle 4

    // Products are kept modulo 2^16 (2^18 below), because the lerp sum itself always fits
    // that width and its low bits do not depend on the dropped product bits.

    logic signed [7:0]  top_left;
    logic signed [7:0]  top_right;
    logic signed [7:0]  bottom_left;
    logic signed [7:0]  bottom_right;
    logic signed [8:0]  top_difference;
    logic signed [8:0]  bottom_difference;
    logic signed [8:0]  fraction_x;
    logic signed [15:0] top_product_full;
    logic signed [15:0] bottom_product_full;

    assign top_left            = slot_neighbor[0][8*lane +: 8];
    assign top_right           = slot_neighbor[1][8*lane +: 8];
    assign bottom_left         = slot_neighbor[2][8*lane +: 8];
    assign bottom_right        = slot_neighbor[3][8*lane +: 8];
    assign top_difference      = 9'(top_right) - 9'(top_left);
    assign bottom_difference   = 9'(bottom_right) - 9'(bottom_left);
    assign fraction_x          = {1'b0, slot_fraction_x[lane]};
    assign top_product_full    = 16'(top_difference) * 16'(fraction_x);
    assign bottom_product_full = 16'(bottom_difference) * 16'(fraction_x);

    logic signed [7:0]  top_base;
    logic signed [7:0]  bottom_base;
    logic signed [15:0] top_product;
    logic signed [15:0] bottom_product;
    logic [7:0]         fraction_y_product;

    // Each lane keeps its own copy of the row fraction, so the vertical
    // multiplier is not fed through a buffer tree across the slot.
    always_ff @(posedge clk_product) begin
      top_base           <= top_left;
      bottom_base        <= bottom_left;
      top_product        <= top_product_full;
      bottom_product     <= bottom_product_full;
      fraction_y_product <= slot_fraction_y;
    end

    // Horizontal lerp sums rounded, cycle 5

    logic signed [15:0] top_sum;
    logic signed [15:0] bottom_sum;
    logic               top_round;
    logic               bottom_round;
    logic signed [9:0]  top_rounded;
    logic signed [9:0]  bottom_rounded;

    assign top_sum        = $signed({top_base, 8'h00}) + top_product;
    assign bottom_sum     = $signed({bottom_base, 8'h00}) + bottom_product;
    assign top_round      = top_sum[5] & ((|top_sum[4:0]) | top_sum[6]);
    assign bottom_round   = bottom_sum[5] & ((|bottom_sum[4:0]) | bottom_sum[6]);
    assign top_rounded    = top_sum[15:6] + 10'(top_round);
    assign bottom_rounded = bottom_sum[15:6] + 10'(bottom_round);

    logic signed [9:0] top_value;
    logic signed [9:0] bottom_value;
    logic [7:0]        fraction_y_horizontal;

    always_ff @(posedge clk_horizontal) begin
      top_value             <= top_rounded;
      bottom_value          <= bottom_rounded;
      fraction_y_horizontal <= fraction_y_product;
    end

    // Vertical lerp product, cycle 6

    logic signed [10:0] vertical_difference;
    logic signed [8:0]  fraction_y;
    logic signed [17:0] vertical_product_full;

    assign vertical_difference   = 11'(bottom_value) - 11'(top_value);
    assign fraction_y            = {1'b0, fraction_y_horizontal};
    assign vertical_product_full = 18'(vertical_difference) * 18'(fraction_y);

    logic signed [9:0]  vertical_base;
    logic signed [17:0] vertical_product;

    always_ff @(posedge clk_vertical) begin
      vertical_base    <= top_value;
      vertical_product <= vertical_product_full;
    end

    // Vertical lerp sum rounded, cycle 7

    logic signed [17:0] vertical_sum;
    logic               vertical_round;
    logic signed [9:0]  vertical_rounded;

    assign vertical_sum     = $signed({vertical_base, 8'h00}) + vertical_product;
    assign vertical_round   = vertical_sum[7] & ((|vertical_sum[6:0]) | vertical_sum[8]);
    assign vertical_rounded = vertical_sum[17:8] + 10'(vertical_round);

    logic [9:0] value;

    always_ff @(posedge clk_sample) begin
      value <= vertical_rounded;
    end

    assign sample_value[lane] = value;

  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Stage valids change only while the unit clock runs
  assert property (@(posedge clk)
    ((reset_q ? 4'b0000 : {slot_valid, valid_product, valid_horizontal, valid_vertical})
     == {valid_product, valid_horizontal, valid_vertical, sample_valid}) | unit_enable);

  // ==========================================================================
  // Operand isolation
  // ==========================================================================

  // Last cycle's operands and enables, read by the assertions alone, so synthesis drops them

  logic [7:0] fraction_y_seen;

  always_ff @(posedge clk) begin
    fraction_y_seen <= slot_fraction_y;
  end

  // Row fraction of an idle slot
  assert property (@(posedge clk) disable iff (reset_q)
    slot_valid | (slot_fraction_y == fraction_y_seen));

  for (genvar lane = 0; lane < SLOT_CHANNELS; lane++) begin : g_check_lane
    logic [39:0] horizontal_operands;
    logic [39:0] horizontal_operands_seen;
    logic [27:0] vertical_operands;
    logic [27:0] vertical_operands_seen;
    logic        gate_horizontal_seen;

    assign horizontal_operands = {g_lane[lane].top_left, g_lane[lane].top_right,
                                  g_lane[lane].bottom_left, g_lane[lane].bottom_right,
                                  slot_fraction_x[lane]};
    assign vertical_operands   = {g_lane[lane].top_value, g_lane[lane].bottom_value,
                                  g_lane[lane].fraction_y_horizontal};

    always_ff @(posedge clk) begin
      horizontal_operands_seen <= horizontal_operands;
      vertical_operands_seen   <= vertical_operands;
      gate_horizontal_seen     <= g_lane[lane].active_product;
    end

    // Horizontal multiplier operands
    assert property (@(posedge clk) disable iff (reset_q)
      g_lane[lane].active_input | (horizontal_operands == horizontal_operands_seen));

    // Vertical multiplier operands
    assert property (@(posedge clk) disable iff (reset_q)
      gate_horizontal_seen | (vertical_operands == vertical_operands_seen));
  end

endmodule
