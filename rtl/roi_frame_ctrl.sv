// ----------------------------------------------------------------------------
// roi_frame_ctrl.sv    phase sequencing, root clock gate, error status
// ----------------------------------------------------------------------------

module roi_frame_ctrl
  import roi_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  output logic                  core_clk,

  input  logic                  config_enable,
  input  logic                  config_valid,
  input  logic                  config_error,
  input  logic                  copy_request,
  input  logic                  copy_busy,
  output logic                  copy_take,

  output logic                  frame_start_allow,
  input  logic                  rpn_frame_start,
  input  logic [FRAME_BITS-1:0] rpn_frame_number,
  input  logic                  rpn_frame_end,
  input  logic                  rpn_pending,
  input  logic                  decode_busy,
  output logic                  nms_start,
  input  logic                  nms_busy,
  input  logic                  list_done,
  output logic [FRAME_BITS-1:0] list_frame_number,
  input  logic                  pool_busy,
  input  logic                  pool_done,
  input  logic                  fill_pending,
  input  logic                  sample_busy,
  input  logic                  out_busy,

  input  logic                  rpn_count_error,
  input  logic                  fill_count_error,
  input  logic                  frame_abandoned,
  input  logic                  frame_skipped,
  output core_errors_t          core_errors,
  output logic [7:0]            frame_count
);

  logic                  reset_q;
  logic                  clock_enable;
  logic                  clock_ran;
  logic                  rpn_active;
  logic                  nms_waiting;
  logic                  sorter_busy;
  logic                  kept_busy;
  logic                  nms_start_q;
  logic                  decode_idle;
  logic                  frame_idle;
  logic                  copy_wait_0;
  logic                  copy_wait_1;
  logic                  frame_lost;
  logic [FRAME_BITS-1:0] frame_number;

  logic                  start_seen;
  logic                  end_seen;
  logic                  list_done_seen;
  logic                  pool_done_seen;
  logic                  abandoned_seen;
  core_errors_t          error_seen;
  logic                  nms_ready;
  logic                  in_progress;
  logic                  frame_completed;
  logic                  clk_frame_number;
  logic                  clk_frame_count;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ==========================================================================
  // Pulses from the core clock
  // ==========================================================================

  // A pulse register of a unit holds its value while core_clk is stopped, so a pulse is taken
  // only in the cycle after a core_clk edge has passed the root gate.
  always_ff @(posedge clk) begin
    if (reset_q)
      clock_ran <= 1'b1;
    else
      clock_ran <= clock_enable;
  end

  assign start_seen     = rpn_frame_start  & clock_ran;
  assign end_seen       = rpn_frame_end    & clock_ran;
  assign list_done_seen = list_done        & clock_ran;
  assign pool_done_seen = pool_done        & clock_ran;
  assign abandoned_seen = frame_abandoned  & clock_ran;

  assign error_seen.config_error     = config_error;
  assign error_seen.rpn_count_error  = rpn_count_error  & clock_ran;
  assign error_seen.fill_count_error = fill_count_error & clock_ran;
  assign error_seen.frame_abandoned  = abandoned_seen;
  assign error_seen.frame_skipped    = frame_skipped    & clock_ran;

  // ==========================================================================
  // Frame phases
  // ==========================================================================

  assign nms_ready = nms_waiting & decode_idle & ~decode_busy & ~kept_busy & ~nms_busy;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      rpn_active  <= 1'b0;
      nms_waiting <= 1'b0;
      sorter_busy <= 1'b0;
      kept_busy   <= 1'b0;
      nms_start_q <= 1'b0;
      decode_idle <= 1'b0;
    end else begin
      decode_idle <= ~decode_busy;
      nms_start_q <= nms_ready;

      if (end_seen)
        rpn_active <= 1'b0;
      else if (start_seen)
        rpn_active <= 1'b1;

      if (end_seen)
        nms_waiting <= 1'b1;
      else if (nms_ready)
        nms_waiting <= 1'b0;

      if (start_seen)
        sorter_busy <= 1'b1;
      else if (list_done_seen)
        sorter_busy <= 1'b0;

      if (nms_ready)
        kept_busy <= 1'b1;
      else if (pool_done_seen)
        kept_busy <= 1'b0;
    end
  end

  assign nms_start = nms_start_q;

  // The list of a frame is done before the next frame may start, so one number serves both
  roi_clock_gate u_gate_frame_number (
    .clk       (clk),
    .enable    (start_seen | reset_q),
    .scan_en   (scan_en),
    .gated_clk (clk_frame_number)
  );

  always_ff @(posedge clk_frame_number) begin
    if (reset_q)
      frame_number <= '0;
    else
      frame_number <= rpn_frame_number;
  end

  assign list_frame_number = frame_number;

  // ==========================================================================
  // Frame start and copy
  // ==========================================================================

  assign in_progress = rpn_active | nms_waiting | sorter_busy | kept_busy | nms_start_q
                     | rpn_frame_start | decode_busy | nms_busy | pool_busy | sample_busy | out_busy;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      frame_idle  <= 1'b0;
      copy_wait_0 <= 1'b0;
      copy_wait_1 <= 1'b0;
    end else begin
      frame_idle  <= ~in_progress;
      copy_wait_0 <= copy_request;
      copy_wait_1 <= copy_wait_0 & copy_request;
    end
  end

  // A first beat can still be taken one cycle after the allow falls, and its start pulse one
  // cycle later, so the copy waits two cycles with the start held before it trusts frame_idle.
  assign frame_start_allow = config_enable & config_valid & ~sorter_busy & ~rpn_frame_start
                           & ~copy_request & ~copy_wait_0 & ~reset_q;

  assign copy_take = copy_request & copy_wait_1 & frame_idle & ~reset_q;

  // ==========================================================================
  // Errors and frame count
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset_q | copy_take)
      core_errors <= '0;
    else
      core_errors <= core_errors | error_seen;
  end

  always_ff @(posedge clk) begin
    if (reset_q | pool_done_seen)
      frame_lost <= 1'b0;
    else if (abandoned_seen)
      frame_lost <= 1'b1;
  end

  assign frame_completed = pool_done_seen & ~frame_lost & ~abandoned_seen;

  roi_clock_gate u_gate_frame_count (
    .clk       (clk),
    .enable    (frame_completed | copy_take | reset_q),
    .scan_en   (scan_en),
    .gated_clk (clk_frame_count)
  );

  always_ff @(posedge clk_frame_count) begin
    if (reset_q | copy_take)
      frame_count <= 8'd0;
    else
      frame_count <= frame_count + 8'd1;
  end

  // ==========================================================================
  // Root clock gate
  // ==========================================================================

  always_ff @(posedge clk) begin
    clock_enable <= reset | reset_q | rpn_pending | fill_pending | in_progress
                  | copy_request | copy_busy;
  end

  roi_clock_gate u_gate_root (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (core_clk)
  );

endmodule
