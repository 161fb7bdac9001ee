// ----------------------------------------------------------------------------
// roi_iou.sv    pipelined overlap test of two boxes
// ----------------------------------------------------------------------------

module roi_iou
  import roi_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  input  logic [3:0] threshold,
  input  logic       in_valid,
  input  box_t       box_a,
  input  box_t       box_b,

  output logic       out_valid,
  output logic       suppress
);

  localparam int C = COORD_BITS;
  localparam int H = 7;
  localparam int P = C + H;
  localparam int A = 2 * C;

  logic       reset_q;
  logic [7:1] valid_q;
  logic [7:1] valid_next;
  logic       unit_enable;
  logic       clk_unit;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  assign unit_enable = reset_q
                     | in_valid
                     | (|valid_q);

  roi_clock_gate u_gate_unit (
    .clk      (clk),
    .enable   (unit_enable),
    .scan_en  (scan_en),
    .gated_clk(clk_unit)
  );

  // The test 16 I > T U with U = area(A) + area(B) - I is evaluated as
  // (16 + T) I > T (area(A) + area(B)), which is the same integer inequality.

  // ==========================================================================
  // Stage valid bits
  // ==========================================================================

  assign valid_next = reset_q ? '0 : {valid_q[6:1], in_valid};

  always_ff @(posedge clk_unit) begin
    valid_q <= valid_next;
  end

  // ==========================================================================
  // Stage 1: side lengths and cross distances
  // ==========================================================================

  logic               clk_1;
  logic [C-1:0]       width_a_1;
  logic [C-1:0]       height_a_1;
  logic [C-1:0]       width_b_1;
  logic [C-1:0]       height_b_1;
  logic signed [C:0]  cross_x_ab_1;
  logic signed [C:0]  cross_x_ba_1;
  logic signed [C:0]  cross_y_ab_1;
  logic signed [C:0]  cross_y_ba_1;

  roi_clock_gate u_gate_1 (
    .clk      (clk_unit),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .gated_clk(clk_1)
  );

  always_ff @(posedge clk_1) begin
    width_a_1    <= box_a.x2[C-1:0] - box_a.x1[C-1:0];
    height_a_1   <= box_a.y2[C-1:0] - box_a.y1[C-1:0];
    width_b_1    <= box_b.x2[C-1:0] - box_b.x1[C-1:0];
    height_b_1   <= box_b.y2[C-1:0] - box_b.y1[C-1:0];
    cross_x_ab_1 <= $signed({1'b0, box_a.x2[C-1:0]}) - $signed({1'b0, box_b.x1[C-1:0]});
    cross_x_ba_1 <= $signed({1'b0, box_b.x2[C-1:0]}) - $signed({1'b0, box_a.x1[C-1:0]});
    cross_y_ab_1 <= $signed({1'b0, box_a.y2[C-1:0]}) - $signed({1'b0, box_b.y1[C-1:0]});
    cross_y_ba_1 <= $signed({1'b0, box_b.y2[C-1:0]}) - $signed({1'b0, box_a.y1[C-1:0]});
  end

  // ==========================================================================
  // Stage 2: intersection sides
  // ==========================================================================

  // min(x2) - max(x1) is the smallest of the four differences x2 - x1.
  function automatic logic [C-1:0] overlap(input logic [C-1:0] side_a, input logic [C-1:0] side_b,
                                           input logic signed [C:0] cross_ab,
                                           input logic signed [C:0] cross_ba);
    logic signed [C:0] sides;
    logic signed [C:0] crosses;
    logic signed [C:0] smallest;
    sides    = (side_a < side_b) ? $signed({1'b0, side_a}) : $signed({1'b0, side_b});
    crosses  = (cross_ab < cross_ba) ? cross_ab : cross_ba;
    smallest = (crosses < sides) ? crosses : sides;
    return smallest[C] ? '0 : smallest[C-1:0];
  endfunction

  logic         clk_2;
  logic [C-1:0] width_a_2;
  logic [C-1:0] height_a_2;
  logic [C-1:0] width_b_2;
  logic [C-1:0] height_b_2;
  logic [C-1:0] width_i_2;
  logic [C-1:0] height_i_2;

  roi_clock_gate u_gate_2 (
    .clk      (clk_unit),
    .enable   (valid_q[1]),
    .scan_en  (scan_en),
    .gated_clk(clk_2)
  );

  always_ff @(posedge clk_2) begin
    width_a_2  <= width_a_1;
    height_a_2 <= height_a_1;
    width_b_2  <= width_b_1;
    height_b_2 <= height_b_1;
    width_i_2  <= overlap(width_a_1, width_b_1, cross_x_ab_1, cross_x_ba_1);
    height_i_2 <= overlap(height_a_1, height_b_1, cross_y_ab_1, cross_y_ba_1);
  end

  // ==========================================================================
  // Stage 3: area partial products
  // ==========================================================================

  logic         clk_3;
  logic [P-1:0] area_a_low_3;
  logic [P-1:0] area_a_high_3;
  logic [P-1:0] area_b_low_3;
  logic [P-1:0] area_b_high_3;
  logic [P-1:0] area_i_low_3;
  logic [P-1:0] area_i_high_3;

  roi_clock_gate u_gate_3 (
    .clk      (clk_unit),
    .enable   (valid_q[2]),
    .scan_en  (scan_en),
    .gated_clk(clk_3)
  );

  always_ff @(posedge clk_3) begin
    area_a_low_3  <= P'(width_a_2) * P'(height_a_2[H-1:0]);
    area_a_high_3 <= P'(width_a_2) * P'(height_a_2[C-1:H]);
    area_b_low_3  <= P'(width_b_2) * P'(height_b_2[H-1:0]);
    area_b_high_3 <= P'(width_b_2) * P'(height_b_2[C-1:H]);
    area_i_low_3  <= P'(width_i_2) * P'(height_i_2[H-1:0]);
    area_i_high_3 <= P'(width_i_2) * P'(height_i_2[C-1:H]);
  end

  // ==========================================================================
  // Stage 4: areas
  // ==========================================================================

  logic         clk_4;
  logic [A-1:0] area_a_4;
  logic [A-1:0] area_b_4;
  logic [A-1:0] area_i_4;

  roi_clock_gate u_gate_4 (
    .clk      (clk_unit),
    .enable   (valid_q[3]),
    .scan_en  (scan_en),
    .gated_clk(clk_4)
  );

  always_ff @(posedge clk_4) begin
    area_a_4 <= A'(area_a_low_3) + (A'(area_a_high_3) << H);
    area_b_4 <= A'(area_b_low_3) + (A'(area_b_high_3) << H);
    area_i_4 <= A'(area_i_low_3) + (A'(area_i_high_3) << H);
  end

  // ==========================================================================
  // Stage 5: area sum and intersection times T
  // ==========================================================================

  logic         clk_5;
  logic [A:0]   area_sum_5;
  logic [A-1:0] area_i_5;
  logic [A+3:0] threshold_i_5;

  roi_clock_gate u_gate_5 (
    .clk      (clk_unit),
    .enable   (valid_q[4]),
    .scan_en  (scan_en),
    .gated_clk(clk_5)
  );

  always_ff @(posedge clk_5) begin
    area_sum_5    <= (A+1)'(area_a_4) + (A+1)'(area_b_4);
    area_i_5      <= area_i_4;
    threshold_i_5 <= (A+4)'(area_i_4) * (A+4)'(threshold);
  end

  // ==========================================================================
  // Stage 6: weighted union and weighted intersection (16 + T) I
  // ==========================================================================

  logic         clk_6;
  logic [A+4:0] weighted_sum_6;
  logic [A+4:0] weighted_i_6;

  roi_clock_gate u_gate_6 (
    .clk      (clk_unit),
    .enable   (valid_q[5]),
    .scan_en  (scan_en),
    .gated_clk(clk_6)
  );

  always_ff @(posedge clk_6) begin
    weighted_sum_6 <= (A+5)'(area_sum_5) * (A+5)'(threshold);
    weighted_i_6   <= ((A+5)'(area_i_5) << 4) + (A+5)'(threshold_i_5);
  end

  // ==========================================================================
  // Stage 7: decision
  // ==========================================================================

  always_ff @(posedge clk_unit) begin
    if (reset_q) begin
      suppress <= 1'b0;
    end else if (valid_q[6]) begin
      suppress <= weighted_i_6 > weighted_sum_6;
    end
  end

  assign out_valid = valid_q[7];

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) unit_enable || (valid_next == valid_q));

  // ==========================================================================
  // Operand isolation
  // ==========================================================================

  // Last cycle's operands and enables, read by the assertions alone, so synthesis drops them

  logic [6*C-1:0] sides;
  logic [6*C-1:0] sides_seen;
  logic [A-1:0]   area_i_seen;
  logic [A:0]     area_sum_seen;
  logic           gate_2_seen;
  logic           gate_4_seen;
  logic           gate_5_seen;

  assign sides = {width_a_2, height_a_2, width_b_2, height_b_2, width_i_2, height_i_2};

  always_ff @(posedge clk) begin
    sides_seen    <= sides;
    area_i_seen   <= area_i_4;
    area_sum_seen <= area_sum_5;
    gate_2_seen   <= valid_q[1];
    gate_4_seen   <= valid_q[3];
    gate_5_seen   <= valid_q[4];
  end

  // Side lengths, stage 2
  assert property (@(posedge clk) disable iff (reset_q) gate_2_seen | (sides == sides_seen));

  // Intersection area, stage 4
  assert property (@(posedge clk) disable iff (reset_q) gate_4_seen | (area_i_4 == area_i_seen));

  // Area sum, stage 5
  assert property (@(posedge clk) disable iff (reset_q) gate_5_seen | (area_sum_5 == area_sum_seen));

endmodule
