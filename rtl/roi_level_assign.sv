// ----------------------------------------------------------------------------
// roi_level_assign.sv    pyramid level and needed rows of a box
// ----------------------------------------------------------------------------

module roi_level_assign
  import roi_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  config_t             cfg,

  input  logic                start,
  input  box_t                box,
  input  logic                given_level_valid,
  input  logic [1:0]          given_level,

  output logic                busy,
  output logic                done,
  output logic [1:0]          level,
  output logic [ROW_BITS-1:0] top_row,
  output logic [ROW_BITS-1:0] bottom_row
);

  localparam int C = COORD_BITS;
  localparam int A = 2 * C;

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    MULTIPLY,
    COMPARE,
    START_ROW,
    SAMPLE_ROWS,
    ROW_RANGE,
    FIT
  } state_t;

  state_t      state_q;
  logic        reset_q;
  logic        given_q;
  logic [2:0]  step_q;
  logic [1:0]  size_index_q;
  logic [1:0]  level_q;
  logic        unit_enable;
  logic        clk_unit;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  assign unit_enable = reset_q
                     | start
                     | busy;

  roi_clock_gate u_gate_unit (
    .clk      (clk),
    .enable   (unit_enable),
    .scan_en  (scan_en),
    .gated_clk(clk_unit)
  );

  // ==========================================================================
  // Datapath registers
  // ==========================================================================

  logic                    clk_data;
  logic [C-1:0]            width_q;
  logic [C-1:0]            height_q;
  logic [C-1:0]            top_q;
  logic [26:0]             height_scaled_q;
  logic [A-1:0]            multiplicand_q;
  logic [C-1:0]            multiplier_q;
  logic [A-1:0]            product_q;
  logic [A-1:0]            area_q;
  logic signed [20:0]      start_q;
  logic [15:0]             pitch_q;
  logic signed [21:0]      first_q;
  logic signed [21:0]      last_q;
  logic [ROW_BITS-1:0]     top_row_q;
  logic [ROW_BITS-1:0]     bottom_row_q;

  roi_clock_gate u_gate_data (
    .clk      (clk_unit),
    .enable   (start | busy),
    .scan_en  (scan_en),
    .gated_clk(clk_data)
  );

  // ==========================================================================
  // Row arithmetic at the current level
  // ==========================================================================

  logic [2:0]          level_shift;
  logic [ROW_BITS-1:0] map_last_row;
  logic [11:0]         window_rows;
  logic [ROW_BITS-1:0] first_row;
  logic [ROW_BITS:0]   last_row;
  logic [10:0]         map_rows;

  assign level_shift  = {1'b0, level_q} + 3'd2;
  assign map_rows     = cfg.image_height >> level_shift;
  assign map_last_row = ROW_BITS'(map_rows - 11'd1);
  assign window_rows  = 12'd1 << (4'd11 - cfg.pitch_log2[level_q]);

  // row index max(y, 0) >> 10 of a Q.10 sample position
  function automatic logic [ROW_BITS:0] row_of(input logic signed [21:0] position);
    return position[21] ? '0 : position[20:10];
  endfunction

  assign first_row = (row_of(first_q) > (ROW_BITS+1)'(map_last_row)) ? map_last_row
                                                                     : ROW_BITS'(row_of(first_q));
  assign last_row  = row_of(last_q);

  // ==========================================================================
  // Datapath
  // ==========================================================================

  logic [A-1:0] product_next;
  logic [A-1:0] size_square;
  logic [C-1:0] size_operand;

  assign product_next = product_q
                      + (multiplier_q[0] ? multiplicand_q : '0)
                      + (multiplier_q[1] ? (multiplicand_q << 1) : '0);
  assign size_square  = {product_q[A-7:0], 6'b000000};

  always_comb begin
    unique case (size_index_q)
      2'd0:    size_operand = C'(cfg.level_size[0]);
      2'd1:    size_operand = C'(cfg.level_size[1]);
      default: size_operand = C'(cfg.level_size[2]);
    endcase
  end

  always_ff @(posedge clk_data) begin
    unique case (state_q)
      IDLE: begin
        width_q  <= box.x2[C-1:0] - box.x1[C-1:0];
        height_q <= box.y2[C-1:0] - box.y1[C-1:0];
        top_q    <= box.y1[C-1:0];
      end
      PREPARE: begin
        height_scaled_q <= (27'(height_q) << 12) + (27'(height_q) << 9) + (27'(height_q) << 6)
                         + (27'(height_q) << 3) + 27'(height_q);
        multiplicand_q  <= A'(width_q);
        multiplier_q    <= height_q;
        product_q       <= '0;
      end
      MULTIPLY: begin
        product_q      <= product_next;
        multiplicand_q <= multiplicand_q << 2;
        multiplier_q   <= multiplier_q >> 2;
      end
      COMPARE: begin
        if (size_index_q == 2'd0) begin
          area_q <= product_q;
        end
        multiplicand_q <= A'(size_operand);
        multiplier_q   <= size_operand;
        product_q      <= '0;
      end
      START_ROW: begin
        start_q <= $signed({2'b00, 19'(top_q) << (3'd5 - {1'b0, level_q})}) - 21'sd512;
        pitch_q <= 16'(height_scaled_q >> (4'd11 + {2'b00, level_q}));
      end
      SAMPLE_ROWS: begin
        first_q <= 22'(start_q) + 22'($signed({1'b0, pitch_q[15:1]}));
        last_q  <= 22'(start_q) + 22'($signed({1'b0, pitch_q[15:1]}))
                 + $signed({2'b00, pitch_q, 4'b0000}) - $signed({4'b0000, pitch_q, 2'b00})
                 + $signed({6'b000000, pitch_q});
      end
      ROW_RANGE: begin
        top_row_q    <= first_row;
        bottom_row_q <= (last_row >= (ROW_BITS+1)'(map_last_row)) ? map_last_row
                                                                  : ROW_BITS'(last_row + 1'b1);
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  logic       fits;
  state_t     state_next;
  logic       given_next;
  logic [2:0] step_next;
  logic [1:0] size_index_next;
  logic [1:0] level_next;

  assign fits = 12'(bottom_row_q - top_row_q) < window_rows;

  // The area is the first product, the squared sizes follow in order.
  always_comb begin
    state_next      = state_q;
    given_next      = given_q;
    step_next       = step_q;
    size_index_next = size_index_q;
    level_next      = level_q;
    if (reset_q) begin
      state_next      = IDLE;
      given_next      = 1'b0;
      step_next       = '0;
      size_index_next = '0;
      level_next      = '0;
    end else begin
      unique case (state_q)
        IDLE: begin
          if (start) begin
            state_next      = PREPARE;
            given_next      = given_level_valid;
            level_next      = given_level_valid ? given_level : 2'd0;
            size_index_next = '0;
          end
        end
        PREPARE: begin
          step_next  = '0;
          state_next = given_q ? START_ROW : MULTIPLY;
        end
        MULTIPLY: begin
          step_next = step_q + 3'd1;
          if (step_q == 3'd6) begin
            state_next = COMPARE;
          end
        end
        COMPARE: begin
          step_next = '0;
          if (size_index_q != 2'd0 && area_q >= size_square) begin
            level_next = level_q + 2'd1;
          end
          if (size_index_q == 2'd3) begin
            state_next = START_ROW;
          end else begin
            size_index_next = size_index_q + 2'd1;
            state_next      = MULTIPLY;
          end
        end
        START_ROW: begin
          state_next = SAMPLE_ROWS;
        end
        SAMPLE_ROWS: begin
          state_next = ROW_RANGE;
        end
        ROW_RANGE: begin
          state_next = FIT;
        end
        FIT: begin
          if (given_q || fits || level_q == 2'd3) begin
            state_next = IDLE;
          end else begin
            level_next = level_q + 2'd1;
            state_next = START_ROW;
          end
        end
        default: begin
          state_next = IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_unit) begin
    state_q      <= state_next;
    given_q      <= given_next;
    step_q       <= step_next;
    size_index_q <= size_index_next;
  end

  // The level stays on clk, since its input path is too close to the setup limit
  // for the unit gate.
  always_ff @(posedge clk) begin
    level_q <= level_next;
  end

  assign busy       = state_q != IDLE;
  assign done       = state_q == FIT && (given_q || fits || level_q == 2'd3);
  assign level      = level_q;
  assign top_row    = top_row_q;
  assign bottom_row = bottom_row_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) unit_enable
    || ({state_next, given_next, step_next, size_index_next} == {state_q, given_q, step_q, size_index_q}));

endmodule
