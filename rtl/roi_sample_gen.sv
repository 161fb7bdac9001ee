// ----------------------------------------------------------------------------
// roi_sample_gen.sv    sample coordinates, fractions, neighbor addresses, credits
// ----------------------------------------------------------------------------

module roi_sample_gen
  import roi_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic [SIZE_BITS-1:0]                  image_width,
  input  logic [SIZE_BITS-1:0]                  image_height,
  input  logic [LEVELS-1:0][3:0]                pitch_log2,

  input  logic                                  proposal_valid,
  output logic                                  proposal_ready,
  input  box_t                                  proposal_box,
  input  logic [1:0]                            proposal_level,
  input  logic [4:0]                            proposal_slot,
  input  logic                                  proposal_group_first,
  input  logic [3:0]                            proposal_lanes,
  output logic                                  proposal_issued,

  output logic                                  pair_valid,
  input  logic                                  pair_ready,
  output logic                                  pair_descriptor,
  output logic [SLOTS-1:0][3:0][2:0]            pair_bank,
  output logic [SLOTS-1:0][3:0][ADDR_BITS-1:0]  pair_address,
  output logic [SLOTS-1:0][7:0]                 pair_fraction_x,
  output logic [7:0]                            pair_fraction_y,
  output logic [5:0]                            pair_bin,
  output logic                                  pair_row,
  output logic [3:0]                            pair_lanes,
  input  logic                                  last_issued,

  input  logic                                  credit_return,
  output logic [WORD_BITS-1:0]                  descriptor_data,
  output logic                                  sample_busy
);

  localparam int COORD_WIDTH   = 21;
  localparam int PITCH_WIDTH   = 17;
  localparam int PRODUCT_WIDTH = 27;
  localparam int INDEX_WIDTH   = 10;
  localparam int CREDITS       = OUT_QUEUE + 1;
  localparam int LAST_BIN      = 48;
  localparam int LAST_COLUMN   = 6;

  typedef logic signed [COORD_WIDTH-1:0] coord_t;

  typedef enum logic {
    WALK_IDLE,
    WALK_BINS
  } walk_state_t;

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
  // Proposal command
  // ==========================================================================

  logic [2:0] setup_step;
  logic       next_valid;
  logic       accept;
  logic       walk_load;

  assign proposal_ready = (setup_step == 3'd0) & ~next_valid;
  assign accept         = proposal_valid & proposal_ready;

  box_t        command_box;
  logic [13:0] extent_x;
  logic [13:0] extent_y;
  logic [1:0]  command_level;
  logic [4:0]  command_slot;
  logic        command_group_first;
  logic [3:0]  command_lanes;
  logic        clk_command;

  roi_clock_gate u_gate_command (
    .clk       (clk_unit),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (clk_command)
  );

  // Box extents are taken with the box, because the compare and subtract
  // behind them do not fit in the cycle from command_box to operand.
  always_ff @(posedge clk_command) begin
    command_box         <= proposal_box;
    extent_x            <= (proposal_box.x2 >= proposal_box.x1) ? 14'(proposal_box.x2 - proposal_box.x1) : 14'd0;
    extent_y            <= (proposal_box.y2 >= proposal_box.y1) ? 14'(proposal_box.y2 - proposal_box.y1) : 14'd0;
    command_level       <= proposal_level;
    command_slot        <= proposal_slot;
    command_group_first <= proposal_group_first;
    command_lanes       <= proposal_lanes;
  end

  always_ff @(posedge clk_unit) begin
    if (reset_q) begin
      setup_step <= 3'd0;
      next_valid <= 1'b0;
    end else begin
      if (accept) begin
        setup_step <= 3'd1;
      end else if (setup_step == 3'd6) begin
        setup_step <= 3'd0;
      end else if (setup_step != 3'd0) begin
        setup_step <= setup_step + 3'd1;
      end
      if (setup_step == 3'd6) begin
        next_valid <= 1'b1;
      end else if (walk_load) begin
        next_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Start and sample pitch, one shared multiply by 4681
  // ==========================================================================

  // 4681 = 2^12 + 2^9 + 2^6 + 2^3 + 1 is 2^16 / 14 rounded down.
  coord_t                   start_x;
  coord_t                   start_y;
  logic [13:0]              operand;
  logic [PRODUCT_WIDTH-1:0] partial_high;
  logic [PRODUCT_WIDTH-1:0] partial_low;
  logic [PRODUCT_WIDTH-1:0] product;
  logic [PITCH_WIDTH-1:0]   product_pitch;

  assign start_x       = (coord_t'(command_box.x1[13:0]) << (3'd5 - 3'(command_level))) - coord_t'(512);
  assign start_y       = (coord_t'(command_box.y1[13:0]) << (3'd5 - 3'(command_level))) - coord_t'(512);
  assign product       = partial_high + partial_low;
  assign product_pitch = PITCH_WIDTH'(product >> (4'd11 + 4'(command_level)));

  logic [PITCH_WIDTH-1:0] next_pitch_x;
  logic [PITCH_WIDTH-1:0] next_pitch_y;
  coord_t                 next_x_even;
  coord_t                 next_x_odd;
  coord_t                 next_y_even;
  coord_t                 next_y_odd;
  logic                   clk_setup;

  roi_clock_gate u_gate_setup (
    .clk       (clk_unit),
    .enable    (setup_step != 3'd0),
    .scan_en   (scan_en),
    .gated_clk (clk_setup)
  );

  always_ff @(posedge clk_setup) begin
    case (setup_step)
      3'd1: begin
        operand     <= extent_x;
        next_x_even <= start_x;
        next_y_even <= start_y;
      end
      3'd2: begin
        partial_high <= (PRODUCT_WIDTH'(operand) << 12) + (PRODUCT_WIDTH'(operand) << 9)
                        + (PRODUCT_WIDTH'(operand) << 6);
        partial_low  <= (PRODUCT_WIDTH'(operand) << 3) + PRODUCT_WIDTH'(operand);
        operand      <= extent_y;
      end
      3'd3: begin
        next_pitch_x <= product_pitch;
        partial_high <= (PRODUCT_WIDTH'(operand) << 12) + (PRODUCT_WIDTH'(operand) << 9)
                        + (PRODUCT_WIDTH'(operand) << 6);
        partial_low  <= (PRODUCT_WIDTH'(operand) << 3) + PRODUCT_WIDTH'(operand);
      end
      3'd4: begin
        next_pitch_y <= product_pitch;
        next_x_even  <= next_x_even + coord_t'(next_pitch_x[PITCH_WIDTH-1:1]);
      end
      3'd5: begin
        next_x_odd  <= next_x_even + coord_t'(next_pitch_x);
        next_y_even <= next_y_even + coord_t'(next_pitch_y[PITCH_WIDTH-1:1]);
      end
      default: begin
        next_y_odd <= next_y_even + coord_t'(next_pitch_y);
      end
    endcase
  end

  // ==========================================================================
  // Walker, one sample pair per cycle
  // ==========================================================================

  walk_state_t            walk_state;
  logic [5:0]             bin;
  logic [2:0]             bin_column;
  logic                   phase;
  logic [3:0]             credit_count;
  logic                   advance;
  logic                   has_pair;
  logic [1:0]             credit_need;
  logic                   first_pair;
  logic                   emit;
  logic                   last_pair;
  logic                   bin_end;

  // The first pair of a proposal carries its descriptor, which takes a
  // second credit, so a descriptor costs no issue cycle.
  assign has_pair     = walk_state == WALK_BINS;
  assign credit_need  = phase ? 2'd0 : (first_pair ? 2'd2 : 2'd1);
  assign emit         = advance & has_pair & (credit_count >= 4'(credit_need));
  assign bin_end      = emit & phase;
  assign last_pair    = bin_end & (bin == 6'(LAST_BIN));
  assign walk_load    = next_valid & ((walk_state == WALK_IDLE) | last_pair);

  always_ff @(posedge clk_unit) begin
    if (reset_q) begin
      walk_state   <= WALK_IDLE;
      bin          <= '0;
      credit_count <= 4'(CREDITS);
    end else begin
      if (walk_load) begin
        walk_state <= WALK_BINS;
      end else if (last_pair) begin
        walk_state <= WALK_IDLE;
      end
      if (walk_load) begin
        bin <= '0;
      end else if (bin_end) begin
        bin <= bin + 6'd1;
      end
      credit_count <= credit_count + 4'(credit_return) - (emit ? 4'(credit_need) : 4'd0);
    end
  end

  // These stay on the ungated clock, because their inputs have too little
  // setup slack to take the earlier clock of the unit gate.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      first_pair <= 1'b0;
      bin_column <= '0;
      phase      <= 1'b0;
    end else begin
      if (walk_load) begin
        first_pair <= 1'b1;
      end else if (emit) begin
        first_pair <= 1'b0;
      end
      if (walk_load) begin
        bin_column <= '0;
        phase      <= 1'b0;
      end else if (bin_end) begin
        bin_column <= (bin_column == 3'(LAST_COLUMN)) ? 3'd0 : bin_column + 3'd1;
        phase      <= 1'b0;
      end else if (emit) begin
        phase <= 1'b1;
      end
    end
  end

  // Proposal parameters

  coord_t                 x_row_even;
  coord_t                 x_row_odd;
  logic [PITCH_WIDTH:0]   step_x;
  logic [PITCH_WIDTH:0]   step_y;
  logic [INDEX_WIDTH-1:0] width_limit;
  logic [INDEX_WIDTH-1:0] height_limit;
  logic [3:0]             address_shift;
  logic [7:0]             row_mask;
  logic [3:0]             lanes;
  logic [3:0]             level_pitch;
  logic                   clk_parameter;

  assign level_pitch = pitch_log2[command_level];

  roi_clock_gate u_gate_parameter (
    .clk       (clk),
    .enable    (walk_load),
    .scan_en   (scan_en),
    .gated_clk (clk_parameter)
  );

  always_ff @(posedge clk_parameter) begin
    x_row_even      <= next_x_even;
    x_row_odd       <= next_x_odd;
    step_x          <= {next_pitch_x, 1'b0};
    step_y          <= {next_pitch_y, 1'b0};
    width_limit     <= INDEX_WIDTH'((image_width >> (4'd2 + 4'(command_level))) - 1'b1);
    height_limit    <= INDEX_WIDTH'((image_height >> (4'd2 + 4'(command_level))) - 1'b1);
    address_shift   <= level_pitch - 4'd2;
    row_mask        <= 8'hff >> (level_pitch - 4'd2);
    lanes           <= command_lanes;
    descriptor_data <= {command_group_first, command_level, command_slot, command_box.y2[13:0],
                        command_box.x2[13:0], command_box.y1[13:0], command_box.x1[13:0]};
  end

  // Sample coordinates, built by additions

  coord_t x_even;
  coord_t x_odd;
  coord_t y_even;
  coord_t y_odd;
  logic   clk_coordinate;

  roi_clock_gate u_gate_coordinate (
    .clk       (clk),
    .enable    (walk_load | bin_end),
    .scan_en   (scan_en),
    .gated_clk (clk_coordinate)
  );

  always_ff @(posedge clk_coordinate) begin
    if (walk_load) begin
      x_even <= next_x_even;
      x_odd  <= next_x_odd;
      y_even <= next_y_even;
      y_odd  <= next_y_odd;
    end else if (bin_column == 3'(LAST_COLUMN)) begin
      x_even <= x_row_even;
      x_odd  <= x_row_odd;
      y_even <= y_even + coord_t'(step_y);
      y_odd  <= y_odd + coord_t'(step_y);
    end else begin
      x_even <= x_even + coord_t'(step_x);
      x_odd  <= x_odd + coord_t'(step_x);
    end
  end

  // ==========================================================================
  // Neighbor position and fraction
  // ==========================================================================

  function automatic logic [INDEX_WIDTH+8:0] locate(input coord_t coordinate,
                                                    input logic [INDEX_WIDTH-1:0] limit);
    logic [17:0]            position;
    logic [INDEX_WIDTH-1:0] index;
    logic                   edge_hit;

    position = coordinate[COORD_WIDTH-1] ? 18'd0 : coordinate[19:2];
    index    = position[17:8];
    edge_hit = (index >= limit);
    return edge_hit ? {1'b1, limit, 8'h00} : {1'b0, index, position[7:0]};
  endfunction

  logic                                    locate_valid;
  logic                                    locate_descriptor;
  logic [5:0]                              locate_bin;
  logic                                    locate_row;
  logic [3:0]                              locate_lanes;
  logic [3:0]                              locate_shift;
  logic [7:0]                              locate_mask;
  logic [SLOTS-1:0][INDEX_WIDTH+8:0]       locate_column;
  logic [INDEX_WIDTH+8:0]                  locate_line;
  logic                                    clk_locate;

  roi_clock_gate u_gate_locate (
    .clk       (clk_unit),
    .enable    (emit),
    .scan_en   (scan_en),
    .gated_clk (clk_locate)
  );

  always_ff @(posedge clk_locate) begin
    locate_descriptor <= first_pair;
    locate_bin        <= bin;
    locate_row        <= phase;
    locate_lanes      <= lanes;
    locate_shift      <= address_shift;
    locate_mask       <= row_mask;
    locate_column[0]  <= locate(x_even, width_limit);
    locate_column[1]  <= locate(x_odd, width_limit);
    locate_line       <= locate(phase ? y_odd : y_even, height_limit);
  end

  // ==========================================================================
  // Neighbor banks and addresses
  // ==========================================================================

  logic                   line_edge;
  logic [INDEX_WIDTH-1:0] line_top;
  logic [INDEX_WIDTH-1:0] line_bottom;
  logic [7:0]             line_top_address;
  logic [7:0]             line_bottom_address;

  assign line_edge           = locate_line[INDEX_WIDTH+8];
  assign line_top            = locate_line[INDEX_WIDTH+7:8];
  assign line_bottom         = line_edge ? line_top : line_top + 1'b1;
  assign line_top_address    = 8'((line_top[8:1] & locate_mask) << locate_shift);
  assign line_bottom_address = 8'((line_bottom[8:1] & locate_mask) << locate_shift);

  logic [SLOTS-1:0][3:0][2:0]           neighbor_bank;
  logic [SLOTS-1:0][3:0][ADDR_BITS-1:0] neighbor_address;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                   column_edge;
    logic [INDEX_WIDTH-1:0] column_left;
    logic [INDEX_WIDTH-1:0] column_right;

    assign column_edge  = locate_column[slot][INDEX_WIDTH+8];
    assign column_left  = locate_column[slot][INDEX_WIDTH+7:8];
    assign column_right = column_edge ? column_left : column_left + 1'b1;

    assign neighbor_bank[slot][0]    = {line_top[0], column_left[1:0]};
    assign neighbor_bank[slot][1]    = {line_top[0], column_right[1:0]};
    assign neighbor_bank[slot][2]    = {line_bottom[0], column_left[1:0]};
    assign neighbor_bank[slot][3]    = {line_bottom[0], column_right[1:0]};
    assign neighbor_address[slot][0] = line_top_address | column_left[9:2];
    assign neighbor_address[slot][1] = line_top_address | column_right[9:2];
    assign neighbor_address[slot][2] = line_bottom_address | column_left[9:2];
    assign neighbor_address[slot][3] = line_bottom_address | column_right[9:2];
  end

  logic clk_pair;

  roi_clock_gate u_gate_pair (
    .clk       (clk_unit),
    .enable    (advance & locate_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_pair)
  );

  always_ff @(posedge clk_pair) begin
    pair_descriptor    <= locate_descriptor;
    pair_bin           <= locate_bin;
    pair_row           <= locate_row;
    pair_lanes         <= locate_lanes;
    pair_bank          <= neighbor_bank;
    pair_address       <= neighbor_address;
    pair_fraction_x[0] <= locate_column[0][7:0];
    pair_fraction_x[1] <= locate_column[1][7:0];
    pair_fraction_y    <= locate_line[7:0];
  end

  // ==========================================================================
  // Stage valids and status
  // ==========================================================================

  // The stages move together, and an empty pair register lets them fill.
  assign advance = pair_ready | ~pair_valid;

  always_ff @(posedge clk_unit) begin
    if (reset_q) begin
      locate_valid    <= 1'b0;
      pair_valid      <= 1'b0;
      proposal_issued <= 1'b0;
    end else begin
      if (advance) begin
        locate_valid <= emit;
        pair_valid   <= locate_valid;
      end
      proposal_issued <= last_issued;
    end
  end

  assign sample_busy = (setup_step != 3'd0) | next_valid | (walk_state != WALK_IDLE) | locate_valid | pair_valid
                       | (credit_count != 4'(CREDITS));

  // ==========================================================================
  // Unit clock enable
  // ==========================================================================

  // The walk load and the bin end are left out for their slack. The load
  // needs next_valid and the bin end needs emit, which cover them.
  assign unit_enable = accept
                       | (setup_step != 3'd0)
                       | next_valid
                       | emit
                       | locate_valid
                       | pair_valid
                       | credit_return
                       | last_issued
                       | proposal_issued
                       | reset_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (reset_q) credit_count <= 4'(CREDITS));
  assert property (@(posedge clk) disable iff (reset_q) ~walk_load | ((level_pitch >= 4'd2) & (level_pitch <= 4'd10)));
  assert property (@(posedge clk) disable iff (reset_q) ~locate_valid | ~line_bottom[INDEX_WIDTH-1]);

  // Setup and walk registers are written only while the unit clock runs
  assert property (@(posedge clk)
    ~(reset_q | accept | (setup_step != 3'd0) | walk_load | last_pair | bin_end) | unit_enable);

  // Credits, stage valids and the issued flag change only while the unit clock runs
  assert property (@(posedge clk)
    ((reset_q ? {4'(CREDITS), 3'b000}
              : {4'(credit_count + 4'(credit_return) - (emit ? 4'(credit_need) : 4'd0)),
                 advance ? emit : locate_valid, advance ? locate_valid : pair_valid, last_issued})
     == {credit_count, locate_valid, pair_valid, proposal_issued}) | unit_enable);

endmodule
