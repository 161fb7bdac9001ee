// ----------------------------------------------------------------------------
// roi_box_decode.sv    anchor deltas to clamped box, box store write
// ----------------------------------------------------------------------------

module roi_box_decode
  import roi_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  config_t             cfg,

  input  logic                anchor_valid,
  input  logic [1:0]          anchor_level,
  input  logic [8:0]          anchor_row,
  input  logic [8:0]          anchor_column,
  input  logic [1:0]          anchor_aspect,
  input  logic [11:0]         anchor_dx,
  input  logic [11:0]         anchor_dy,
  input  logic [11:0]         anchor_dw,
  input  logic [11:0]         anchor_dh,

  input  logic                insert_done,
  input  logic                insert_accepted,
  input  logic [TAG_BITS-1:0] insert_tag,

  output logic                box_write_enable,
  output logic [TAG_BITS-1:0] box_write_address,
  output box_t                box_write_data,
  output logic                decode_busy
);

  localparam int S = SIZE_BITS;
  localparam int C = COORD_BITS;

  logic       reset_q;
  logic [5:1] valid_q;
  logic [5:1] valid_next;
  logic       unit_enable;
  logic       clk_unit;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  assign unit_enable = anchor_valid
                     | decode_busy;

  roi_clock_gate u_gate_unit (
    .clk      (clk),
    .enable   (unit_enable),
    .scan_en  (scan_en),
    .gated_clk(clk_unit)
  );

  // ==========================================================================
  // Stage valid bits
  // ==========================================================================

  // Anchors that the sorter dropped at insertion leave the pipeline after
  // stage 2, so they never write the box store.
  always_comb begin
    if (reset_q) begin
      valid_next = '0;
    end else begin
      valid_next[1] = anchor_valid;
      valid_next[2] = valid_q[1];
      valid_next[3] = valid_q[2] & insert_accepted;
      valid_next[4] = valid_q[3];
      valid_next[5] = valid_q[4];
    end
  end

  always_ff @(posedge clk_unit) begin
    valid_q <= valid_next;
  end

  assign decode_busy = |valid_q;

  // ==========================================================================
  // Stage 1: anchor size and center, exponent lookup
  // ==========================================================================

  function automatic logic [S-1:0] anchor_size(input logic [LEVELS-1:0][ASPECTS-1:0][S-1:0] sizes,
                                               input logic [1:0] level, input logic [1:0] aspect);
    unique case (aspect)
      2'd0:    return sizes[level][0];
      2'd1:    return sizes[level][1];
      default: return sizes[level][2];
    endcase
  endfunction

  function automatic logic [16:0] anchor_center(input logic [8:0] position, input logic [1:0] level);
    return 17'({position, 3'b100}) << ({1'b0, level} + 3'd2);
  endfunction

  // d = min(max(delta, -1024), 992), returned as d + 1024
  function automatic logic [10:0] clamp_delta(input logic [11:0] delta);
    if ($signed(delta) < -12'sd1024) begin
      return 11'd0;
    end else if ($signed(delta) > 12'sd992) begin
      return 11'd2016;
    end else begin
      return 11'(delta + 12'd1024);
    end
  endfunction

  logic [10:0] offset_w;
  logic [10:0] offset_h;
  logic [15:0] table_w;
  logic [12:0] step_w;
  logic [15:0] table_h;
  logic [12:0] step_h;

  assign offset_w = clamp_delta(anchor_dw);
  assign offset_h = clamp_delta(anchor_dh);

  roi_exp_table u_exp_w (
    .index(offset_w[10:5]),
    .value(table_w),
    .step (step_w)
  );

  roi_exp_table u_exp_h (
    .index(offset_h[10:5]),
    .value(table_h),
    .step (step_h)
  );

  logic        clk_1;
  logic [S-1:0] anchor_w_1;
  logic [S-1:0] anchor_h_1;
  logic [16:0] center_x_1;
  logic [16:0] center_y_1;
  logic [11:0] dx_1;
  logic [11:0] dy_1;
  logic [15:0] table_w_1;
  logic [12:0] step_w_1;
  logic [4:0]  fraction_w_1;
  logic [15:0] table_h_1;
  logic [12:0] step_h_1;
  logic [4:0]  fraction_h_1;

  roi_clock_gate u_gate_1 (
    .clk      (clk_unit),
    .enable   (anchor_valid),
    .scan_en  (scan_en),
    .gated_clk(clk_1)
  );

  always_ff @(posedge clk_1) begin
    anchor_w_1   <= anchor_size(cfg.anchor_width, anchor_level, anchor_aspect);
    anchor_h_1   <= anchor_size(cfg.anchor_height, anchor_level, anchor_aspect);
    center_x_1   <= anchor_center(anchor_column, anchor_level);
    center_y_1   <= anchor_center(anchor_row, anchor_level);
    dx_1         <= anchor_dx;
    dy_1         <= anchor_dy;
    table_w_1    <= table_w;
    step_w_1     <= step_w;
    fraction_w_1 <= offset_w[4:0];
    table_h_1    <= table_h;
    step_h_1     <= step_h;
    fraction_h_1 <= offset_h[4:0];
  end

  // ==========================================================================
  // Stage 2: interpolated exponents, center offset partial products
  // ==========================================================================

  // e = E[k] + (((E[k+1] - E[k]) f + 16) >> 5), as one sum before the shift
  function automatic logic [15:0] interpolate(input logic [15:0] value, input logic [12:0] step,
                                              input logic [4:0] fraction);
    logic [20:0] sum;
    sum = {value, 5'b10000} + 21'(step) * 21'(fraction);
    return sum[20:5];
  endfunction

  logic               clk_2;
  logic [S-1:0]       anchor_w_2;
  logic [S-1:0]       anchor_h_2;
  logic [16:0]        center_x_2;
  logic [16:0]        center_y_2;
  logic [15:0]        exp_w_2;
  logic [15:0]        exp_h_2;
  logic signed [17:0] offset_x_low_2;
  logic signed [16:0] offset_x_high_2;
  logic signed [17:0] offset_y_low_2;
  logic signed [16:0] offset_y_high_2;

  roi_clock_gate u_gate_2 (
    .clk      (clk_unit),
    .enable   (valid_q[1]),
    .scan_en  (scan_en),
    .gated_clk(clk_2)
  );

  always_ff @(posedge clk_2) begin
    anchor_w_2      <= anchor_w_1;
    anchor_h_2      <= anchor_h_1;
    center_x_2      <= center_x_1;
    center_y_2      <= center_y_1;
    exp_w_2         <= interpolate(table_w_1, step_w_1, fraction_w_1);
    exp_h_2         <= interpolate(table_h_1, step_h_1, fraction_h_1);
    offset_x_low_2  <= $signed(dx_1) * $signed({1'b0, anchor_w_1[5:0]});
    offset_x_high_2 <= $signed(dx_1) * $signed({1'b0, anchor_w_1[S-1:6]});
    offset_y_low_2  <= $signed(dy_1) * $signed({1'b0, anchor_h_1[5:0]});
    offset_y_high_2 <= $signed(dy_1) * $signed({1'b0, anchor_h_1[S-1:6]});
  end

  // ==========================================================================
  // Stage 3: centers, half size partial products, box store tag
  // ==========================================================================

  // c = a + ((delta size + 32) >> 6), summed with a << 6 before the shift
  function automatic logic signed [19:0] center(input logic [16:0] anchor,
                                                input logic signed [17:0] low,
                                                input logic signed [16:0] high);
    logic signed [25:0] sum;
    sum = $signed({3'b000, anchor, 6'b100000}) + 26'(low) + (26'(high) <<< 6);
    return sum[25:6];
  endfunction

  logic               clk_3;
  logic signed [19:0] center_x_3;
  logic signed [19:0] center_y_3;
  logic [18:0]        half_w_low_3;
  logic [18:0]        half_w_high_3;
  logic [18:0]        half_h_low_3;
  logic [18:0]        half_h_high_3;
  logic [TAG_BITS-1:0] tag_3;

  roi_clock_gate u_gate_3 (
    .clk      (clk_unit),
    .enable   (valid_q[2] & insert_accepted),
    .scan_en  (scan_en),
    .gated_clk(clk_3)
  );

  always_ff @(posedge clk_3) begin
    center_x_3    <= center(center_x_2, offset_x_low_2, offset_x_high_2);
    center_y_3    <= center(center_y_2, offset_y_low_2, offset_y_high_2);
    half_w_low_3  <= 19'(anchor_w_2) * 19'(exp_w_2[7:0]);
    half_w_high_3 <= 19'(anchor_w_2) * 19'(exp_w_2[15:8]);
    half_h_low_3  <= 19'(anchor_h_2) * 19'(exp_h_2[7:0]);
    half_h_high_3 <= 19'(anchor_h_2) * 19'(exp_h_2[15:8]);
    tag_3         <= insert_tag;
  end

  // ==========================================================================
  // Stage 4: box corners
  // ==========================================================================

  // With P = size e, c + ((P + 128) >> 8) is (256 c + P + 128) >> 8, and
  // c - ((P + 128) >> 8) is (256 c - P + 127) >> 8.
  function automatic logic signed [21:0] corner_high(input logic signed [19:0] middle,
                                                     input logic [18:0] low, input logic [18:0] high);
    logic signed [29:0] sum;
    sum = 30'($signed({middle, 8'h80})) + $signed(30'(low)) + $signed(30'(high) << 8);
    return sum[29:8];
  endfunction

  function automatic logic signed [21:0] corner_low(input logic signed [19:0] middle,
                                                    input logic [18:0] low, input logic [18:0] high);
    logic signed [29:0] sum;
    sum = 30'($signed({middle, 8'h7F})) - $signed(30'(low)) - $signed(30'(high) << 8);
    return sum[29:8];
  endfunction

  logic                clk_4;
  logic signed [21:0]  x1_4;
  logic signed [21:0]  y1_4;
  logic signed [21:0]  x2_4;
  logic signed [21:0]  y2_4;
  logic [TAG_BITS-1:0] tag_4;

  roi_clock_gate u_gate_4 (
    .clk      (clk_unit),
    .enable   (valid_q[3]),
    .scan_en  (scan_en),
    .gated_clk(clk_4)
  );

  always_ff @(posedge clk_4) begin
    x1_4  <= corner_low(center_x_3, half_w_low_3, half_w_high_3);
    x2_4  <= corner_high(center_x_3, half_w_low_3, half_w_high_3);
    y1_4  <= corner_low(center_y_3, half_h_low_3, half_h_high_3);
    y2_4  <= corner_high(center_y_3, half_h_low_3, half_h_high_3);
    tag_4 <= tag_3;
  end

  // ==========================================================================
  // Stage 5: clamp to the image, box store write
  // ==========================================================================

  function automatic logic [C-1:0] clamp(input logic signed [21:0] value, input logic [S-1:0] size);
    logic [C-1:0] limit;
    limit = {size, 3'b000};
    if (value < 0) begin
      return '0;
    end else if (value > $signed({8'b0, limit})) begin
      return limit;
    end else begin
      return value[C-1:0];
    end
  endfunction

  logic         clk_5;
  logic [C-1:0] x1_5;
  logic [C-1:0] y1_5;
  logic [C-1:0] x2_5;
  logic [C-1:0] y2_5;

  roi_clock_gate u_gate_5 (
    .clk      (clk_unit),
    .enable   (valid_q[4]),
    .scan_en  (scan_en),
    .gated_clk(clk_5)
  );

  always_ff @(posedge clk_5) begin
    x1_5              <= clamp(x1_4, cfg.image_width);
    y1_5              <= clamp(y1_4, cfg.image_height);
    x2_5              <= clamp(x2_4, cfg.image_width);
    y2_5              <= clamp(y2_4, cfg.image_height);
    box_write_address <= tag_4;
  end

  assign box_write_enable = valid_q[5];
  assign box_write_data   = {16'(y2_5), 16'(x2_5), 16'(y1_5), 16'(x1_5)};

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      assert (!valid_q[2] || insert_done);
    end
  end

  assert property (@(posedge clk) unit_enable || (valid_next == valid_q));

  // ==========================================================================
  // Operand isolation
  // ==========================================================================

  // Last cycle's operands and enables, read by the assertions alone, so synthesis drops them

  logic [2*S+59:0] operands_1;
  logic [2*S+59:0] operands_1_seen;
  logic [2*S+31:0] operands_2;
  logic [2*S+31:0] operands_2_seen;
  logic            gate_1_seen;
  logic            gate_2_seen;

  assign operands_1 = {anchor_w_1, anchor_h_1, dx_1, dy_1, step_w_1, fraction_w_1, step_h_1, fraction_h_1};
  assign operands_2 = {anchor_w_2, anchor_h_2, exp_w_2, exp_h_2};

  always_ff @(posedge clk) begin
    operands_1_seen <= operands_1;
    operands_2_seen <= operands_2;
    gate_1_seen     <= anchor_valid;
    gate_2_seen     <= valid_q[1];
  end

  // Offset and exponent step operands, stage 1
  assert property (@(posedge clk) disable iff (reset_q) gate_1_seen | (operands_1 == operands_1_seen));

  // Half size operands, stage 2
  assert property (@(posedge clk) disable iff (reset_q) gate_2_seen | (operands_2 == operands_2_seen));

endmodule
