// ----------------------------------------------------------------------------
// roi_rpn_intake.sv    RPN stream slave, anchor position, cutoff test
// ----------------------------------------------------------------------------

module roi_rpn_intake
  import roi_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  config_t               cfg,

  input  logic [63:0]           rpn_tdata,
  input  logic                  rpn_tvalid,
  input  logic                  rpn_tuser,
  input  logic                  rpn_tlast,
  output logic                  rpn_tready,

  input  logic                  frame_start_allow,
  input  logic                  sorter_full,
  input  logic [KEY_BITS-1:0]   sorter_lowest_key,

  output logic                  anchor_valid,
  output logic [KEY_BITS-1:0]   anchor_key,
  output logic [1:0]            anchor_level,
  output logic [8:0]            anchor_row,
  output logic [8:0]            anchor_column,
  output logic [1:0]            anchor_aspect,
  output logic [11:0]           anchor_dx,
  output logic [11:0]           anchor_dy,
  output logic [11:0]           anchor_dw,
  output logic [11:0]           anchor_dh,

  output logic                  rpn_frame_start,
  output logic [FRAME_BITS-1:0] rpn_frame_number,
  output logic                  rpn_frame_end,
  output logic                  rpn_count_error,
  output logic                  rpn_pending
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ==========================================================================
  // Anchor position of the beat in the register
  // ==========================================================================

  logic [1:0] level_q;
  logic [8:0] row_q;
  logic [8:0] column_q;
  logic [1:0] aspect_q;
  logic [8:0] last_column;
  logic [8:0] last_row;
  logic [8:0] level5_last_column;
  logic [8:0] level5_last_row;
  logic       column_end;
  logic       row_end;
  logic       next_is_count_end;

  assign last_column        = 9'((cfg.image_width  >> ({1'b0, level_q} + 3'd2)) - 11'd1);
  assign last_row           = 9'((cfg.image_height >> ({1'b0, level_q} + 3'd2)) - 11'd1);
  assign level5_last_column = 9'((cfg.image_width  >> 5) - 11'd1);
  assign level5_last_row    = 9'((cfg.image_height >> 5) - 11'd1);
  assign column_end         = column_q == last_column;
  assign row_end            = row_q == last_row;

  // The beat after this one is beat N when this one is the aspect 1 anchor
  // of the last level 5 position.
  assign next_is_count_end = level_q == 2'd3
                           && row_q == level5_last_row
                           && column_q == level5_last_column
                           && aspect_q == 2'd1;

  // ==========================================================================
  // Port side (free clock)
  // ==========================================================================

  logic        tready_q;
  logic        beat_valid_q;
  logic        in_frame_q;
  logic        resync_q;
  logic        capture;
  logic        take;
  logic        starting;
  logic        counted;
  logic        count_end;
  logic        ends_frame;
  logic        in_frame_next;
  logic        beat_valid_next;
  logic        first_held_next;

  logic        clk_beat;
  logic [63:0] beat_data_q;
  logic        beat_first_q;
  logic        beat_anchor_q;
  logic        beat_last_q;
  logic        beat_error_q;

  assign capture    = rpn_tvalid & tready_q;
  assign starting   = ~in_frame_q & rpn_tuser;
  assign counted    = in_frame_q | starting;
  assign count_end  = in_frame_q & next_is_count_end;
  assign ends_frame = counted & (rpn_tlast | count_end);

  assign in_frame_next   = capture ? (counted & ~ends_frame) : in_frame_q;
  assign beat_valid_next = capture | (beat_valid_q & ~take);
  assign first_held_next = capture ? starting : (beat_valid_q & beat_first_q & ~take);

  // A frame's first beat waits in the register until the frame may start, so
  // the port stops behind it.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      tready_q     <= 1'b0;
      beat_valid_q <= 1'b0;
      in_frame_q   <= 1'b0;
      resync_q     <= 1'b1;
    end else begin
      tready_q     <= ~first_held_next & (in_frame_next | frame_start_allow);
      beat_valid_q <= beat_valid_next;
      in_frame_q   <= in_frame_next;
      if (capture && starting) begin
        resync_q <= 1'b0;
      end else if (capture && count_end && !rpn_tlast) begin
        resync_q <= 1'b1;
      end
    end
  end

  roi_clock_gate u_gate_beat (
    .clk      (clk),
    .enable   (capture),
    .scan_en  (scan_en),
    .gated_clk(clk_beat)
  );

  always_ff @(posedge clk_beat) begin
    beat_data_q   <= rpn_tdata;
    beat_first_q  <= starting;
    beat_anchor_q <= counted;
    beat_last_q   <= ends_frame;
    beat_error_q  <= counted ? (rpn_tlast != count_end) : ~resync_q;
  end

  // raster position: level, row, column, aspect
  always_ff @(posedge clk_beat) begin
    if (starting) begin
      level_q  <= '0;
      row_q    <= '0;
      column_q <= '0;
      aspect_q <= '0;
    end else if (aspect_q != 2'd2) begin
      aspect_q <= aspect_q + 2'd1;
    end else begin
      aspect_q <= '0;
      if (!column_end) begin
        column_q <= column_q + 9'd1;
      end else begin
        column_q <= '0;
        if (!row_end) begin
          row_q <= row_q + 9'd1;
        end else begin
          row_q   <= '0;
          level_q <= level_q + 2'd1;
        end
      end
    end
  end

  assign rpn_tready  = tready_q;
  assign rpn_pending = beat_valid_q | capture;

  // ==========================================================================
  // Core side
  // ==========================================================================

  // The core clock is running in every cycle in which a beat is held, because
  // rpn_pending was high in the cycle before, so a take is never lost.
  logic [KEY_BITS-1:0] logit_key;
  logic [KEY_BITS-1:0] cutoff_key;
  logic                passes;

  assign take       = beat_valid_q & (~beat_first_q | frame_start_allow);
  assign logit_key  = {~beat_data_q[11], beat_data_q[10:0]};
  assign cutoff_key = {~cfg.cutoff[KEY_BITS-1], cfg.cutoff[KEY_BITS-2:0]};
  assign passes     = (logit_key > cutoff_key) & ~(sorter_full & (logit_key <= sorter_lowest_key));

  assign anchor_valid  = take & beat_anchor_q & passes;
  assign anchor_key    = logit_key;
  assign anchor_level  = level_q;
  assign anchor_row    = row_q;
  assign anchor_column = column_q;
  assign anchor_aspect = aspect_q;
  assign anchor_dx     = beat_data_q[23:12];
  assign anchor_dy     = beat_data_q[35:24];
  assign anchor_dw     = beat_data_q[47:36];
  assign anchor_dh     = beat_data_q[59:48];

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      rpn_frame_start <= 1'b0;
      rpn_frame_end   <= 1'b0;
      rpn_count_error <= 1'b0;
    end else begin
      rpn_frame_start <= take & beat_first_q;
      rpn_frame_end   <= take & beat_last_q;
      rpn_count_error <= take & beat_error_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take && beat_first_q) begin
      rpn_frame_number <= beat_data_q[63:60];
    end
  end

endmodule
