// ----------------------------------------------------------------------------
// roi_proposal_seq.sv    order table, group and level loop, window floor
// ----------------------------------------------------------------------------

module roi_proposal_seq
  import roi_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic [6:0]              channels,
  input  logic [LEVELS-1:0][3:0]  pitch_log2,

  input  logic                    list_write,
  input  logic [4:0]              list_index,
  input  order_entry_t            list_entry,
  input  logic                    list_done,
  input  logic [5:0]              list_count,
  input  logic [FRAME_BITS-1:0]   list_frame_number,

  output logic                    pool_kept_read_enable,
  output logic [4:0]              pool_kept_read_slot,
  input  box_t                    kept_read_data,

  output logic                    proposal_valid,
  input  logic                    proposal_ready,
  output box_t                    proposal_box,
  output logic [1:0]              proposal_level,
  output logic [4:0]              proposal_slot,
  output logic                    proposal_group_first,
  output logic [3:0]              proposal_lanes,
  input  logic                    proposal_issued,

  output logic                    pool_busy,
  output logic                    pool_done,

  output logic                    list_ready,
  output logic [FRAME_BITS-1:0]   list_number,
  output logic                    map_clear,
  output logic                    band_active,
  output logic [ROW_BITS-1:0]     band_floor,
  output logic [ROW_BITS-1:0]     band_top,
  output logic [ROW_BITS:0]       band_limit,
  input  logic                    pair_pool,
  input  logic                    pair_abandon,
  input  logic                    frame_cut,
  input  logic                    map_begin,
  input  logic [1:0]              map_level,
  input  logic [2:0]              map_group,
  input  logic [ROW_BITS-1:0]     map_rows,
  input  logic                    map_ended,
  input  logic                    frame_end
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ==========================================================================
  // List state
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    PASS,
    READY,
    POOL,
    CUT,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_READ,
    ISSUE_DATA,
    ISSUE_VALID
  } issue_t;

  state_t              state;
  issue_t              issue;
  logic [4:0]          pass_index;
  logic [ROW_BITS-1:0] run_floor;
  logic [ROW_BITS-1:0] run_top;
  logic [5:0]          level_end [LEVELS];
  logic [5:0]          start_index;
  logic [5:0]          finish_index;
  logic [5:0]          end_index;
  logic [1:0]          level;
  logic                pass_last;
  logic [ROW_BITS-1:0] pass_floor;
  logic [ROW_BITS-1:0] pass_top;
  logic                can_fetch;
  logic                rows_taken;
  logic                accept;
  logic                finished;

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  logic unit_enable;
  logic clk_unit;

  assign unit_enable = reset_q
                     | list_write
                     | list_done
                     | pool_busy
                     | pool_done
                     | (issue != ISSUE_IDLE)
                     | proposal_issued;

  roi_clock_gate u_gate_unit (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_unit)
  );

  // ==========================================================================
  // Order table
  // ==========================================================================

  // entry_floor holds t as loaded and is replaced by the smallest t from that
  // entry to the end of its level in the backward pass after list_done. The
  // proposals finish in list order, so the floor is the entry at finish_index.
  logic [4:0]          entry_slot   [KEEP_MAX];
  logic [ROW_BITS-1:0] entry_bottom [KEEP_MAX];
  logic [ROW_BITS-1:0] entry_floor  [KEEP_MAX];
  logic [ROW_BITS-1:0] entry_top    [KEEP_MAX];
  logic [4:0]          read_index;
  logic [4:0]          band_index;

  for (genvar i = 0; i < KEEP_MAX; i++) begin : g_entry
    logic                load_clk;
    logic                band_clk;
    logic                load;
    logic                fold;
    logic [4:0]          slot;
    logic [ROW_BITS-1:0] bottom;
    logic [ROW_BITS-1:0] floor_row;
    logic [ROW_BITS-1:0] top_row;

    assign load = list_write && list_index == 5'(i);
    assign fold = state == PASS && pass_index == 5'(i);

    roi_clock_gate u_gate_load (
      .clk       (clk_unit),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (load_clk)
    );

    roi_clock_gate u_gate_band (
      .clk       (clk_unit),
      .enable    (load | fold),
      .scan_en   (scan_en),
      .gated_clk (band_clk)
    );

    always_ff @(posedge load_clk) begin
      slot   <= list_entry.slot;
      bottom <= list_entry.bottom_row;
    end

    always_ff @(posedge band_clk) begin
      if (fold) begin
        floor_row <= pass_floor;
        top_row   <= pass_top;
      end else begin
        floor_row <= list_entry.top_row;
        top_row   <= list_entry.bottom_row;
      end
    end

    assign entry_slot[i]   = slot;
    assign entry_bottom[i] = bottom;
    assign entry_floor[i]  = floor_row;
    assign entry_top[i]    = top_row;
  end

  // Level ranges: the list arrives sorted by level
  always_ff @(posedge clk_unit) begin
    if (list_done && list_count == 6'd0) begin
      for (int l = 0; l < LEVELS; l++) begin
        level_end[l] <= '0;
      end
    end else if (list_write) begin
      for (int l = 0; l < LEVELS; l++) begin
        if (list_index == 5'd0) begin
          level_end[l] <= 6'(list_entry.level <= 2'(l));
        end else begin
          level_end[l] <= level_end[l] + 6'(list_entry.level <= 2'(l));
        end
      end
    end
  end

  // Backward pass
  assign read_index = state == PASS ? pass_index : start_index[4:0];

  always_comb begin
    pass_last = 1'b0;
    for (int l = 0; l < LEVELS; l++) begin
      if (level_end[l] == {1'b0, pass_index} + 6'd1) begin
        pass_last = 1'b1;
      end
    end
  end

  always_comb begin
    if (pass_last || entry_floor[read_index] < run_floor) begin
      pass_floor = entry_floor[read_index];
    end else begin
      pass_floor = run_floor;
    end
    if (pass_last || entry_bottom[read_index] > run_top) begin
      pass_top = entry_bottom[read_index];
    end else begin
      pass_top = run_top;
    end
  end

  always_ff @(posedge clk_unit) begin
    if (state == PASS) begin
      pass_index <= pass_index - 5'd1;
    end else if (list_done) begin
      pass_index <= 5'(list_count - 6'd1);
    end
  end

  // The running floor and top stay on clk, since their input paths are too
  // close to the setup limit for the unit gate.
  always_ff @(posedge clk) begin
    if (state == PASS) begin
      run_floor <= pass_floor;
      run_top   <= pass_top;
    end
  end

  // ==========================================================================
  // Frame sequence
  // ==========================================================================

  assign finished  = finish_index == end_index;
  assign accept     = proposal_valid && proposal_ready;
  assign can_fetch  = (state == POOL || state == FINISH) && start_index < end_index;
  assign rows_taken = entry_bottom[read_index] < map_rows || map_ended;

  state_t                state_next;
  logic [FRAME_BITS-1:0] list_number_next;
  logic [5:0]            start_index_next;
  logic [5:0]            finish_index_next;
  logic [5:0]            end_index_next;
  logic [1:0]            level_next;
  logic                  pool_done_next;

  always_comb begin
    state_next        = state;
    list_number_next  = list_number;
    start_index_next  = start_index;
    finish_index_next = finish_index;
    end_index_next    = end_index;
    level_next        = level;
    pool_done_next    = 1'b0;

    if (reset_q) begin
      state_next        = IDLE;
      list_number_next  = '0;
      start_index_next  = '0;
      finish_index_next = '0;
      end_index_next    = '0;
      level_next        = '0;
    end else begin
      case (state)
        IDLE: begin
          if (list_done) begin
            list_number_next = list_frame_number;
            if (list_count == 6'd0) begin
              state_next = READY;
            end else begin
              state_next = PASS;
            end
          end
        end

        PASS: begin
          if (pass_index == 5'd0) begin
            state_next = READY;
          end
        end

        READY: begin
          if (pair_pool) begin
            start_index_next  = '0;
            finish_index_next = '0;
            end_index_next    = '0;
            state_next        = POOL;
          end else if (pair_abandon) begin
            pool_done_next = 1'b1;
            state_next     = IDLE;
          end
        end

        POOL: begin
          if (frame_cut) begin
            state_next = CUT;
          end else if (frame_end) begin
            state_next = FINISH;
          end
        end

        CUT: begin
          if (finish_index == start_index && issue == ISSUE_IDLE) begin
            pool_done_next = 1'b1;
            state_next     = IDLE;
          end
        end

        FINISH: begin
          if (finished) begin
            pool_done_next = 1'b1;
            state_next     = IDLE;
          end
        end

        default: begin
          state_next = IDLE;
        end
      endcase

      // Index range of the level whose map has just begun
      if (state == POOL && map_begin) begin
        level_next        = map_level;
        start_index_next  = map_level == 2'd0 ? 6'd0 : level_end[map_level - 2'd1];
        finish_index_next = map_level == 2'd0 ? 6'd0 : level_end[map_level - 2'd1];
        end_index_next    = level_end[map_level];
      end else begin
        if (accept) begin
          start_index_next = start_index + 6'd1;
        end
        if (proposal_issued) begin
          finish_index_next = finish_index + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_unit) begin
    state        <= state_next;
    list_number  <= list_number_next;
    start_index  <= start_index_next;
    finish_index <= finish_index_next;
    end_index    <= end_index_next;
    level        <= level_next;
    pool_done    <= pool_done_next;
  end

  assign pool_busy   = state != IDLE;
  assign list_ready  = state == READY;
  assign map_clear   = finished;

  // ==========================================================================
  // Row band
  // ==========================================================================

  logic                band_clk;
  logic                band_current;
  logic                band_load;
  logic                band_active_next;
  logic                band_current_next;
  logic [3:0]          window_shift;
  logic [ROW_BITS-1:0] band_floor_next;
  logic [ROW_BITS-1:0] band_top_next;
  logic [ROW_BITS:0]   band_limit_next;

  assign band_index      = finish_index[4:0];
  assign window_shift    = 4'd11 - pitch_log2[level];
  assign band_floor_next = entry_floor[band_index];
  assign band_top_next   = entry_top[band_index];
  assign band_limit_next = {1'b0, entry_floor[band_index]} + ((ROW_BITS + 1)'(1) << window_shift);

  // The band follows finish_index, level and the order table one cycle late,
  // so it is loaded in the first POOL cycle and in the cycle after any of them
  // can have changed. pitch_log2 holds during POOL, because the configuration
  // is copied only while the block is idle.
  assign band_current_next = !reset_q && state == POOL && !map_begin && !proposal_issued && !list_write;
  assign band_load         = state == POOL && !band_current;

  roi_clock_gate u_gate_band (
    .clk       (clk_unit),
    .enable    (band_load),
    .scan_en   (scan_en),
    .gated_clk (band_clk)
  );

  always_ff @(posedge band_clk) begin
    band_floor <= band_floor_next;
    band_top   <= band_top_next;
    band_limit <= band_limit_next;
  end

  assign band_active_next = reset_q ? 1'b0 : state == POOL && finish_index < end_index;

  always_ff @(posedge clk_unit) begin
    band_active  <= band_active_next;
    band_current <= band_current_next;
  end

  // ==========================================================================
  // Proposal issue
  // ==========================================================================

  // The next proposal is read from the kept store while the current one is
  // still pooled, and offered the cycle after its last row has been taken, so
  // neither the store read nor the start rule leaves a gap at the sample
  // generator.
  logic       box_clk;
  logic [6:0] lanes_left;

  assign lanes_left = channels - {1'b0, map_group, 3'b000};

  issue_t issue_next;
  logic   read_enable_next;
  logic   proposal_valid_next;
  logic   group_first_next;

  always_comb begin
    issue_next          = issue;
    read_enable_next    = 1'b0;
    proposal_valid_next = proposal_valid;
    group_first_next    = proposal_group_first;

    if (reset_q) begin
      issue_next          = ISSUE_IDLE;
      proposal_valid_next = 1'b0;
      group_first_next    = 1'b0;
    end else begin
      case (issue)
        ISSUE_IDLE: begin
          if (can_fetch) begin
            read_enable_next = 1'b1;
            issue_next       = ISSUE_READ;
          end
        end

        ISSUE_READ: begin
          issue_next = ISSUE_DATA;
        end

        ISSUE_DATA: begin
          issue_next = ISSUE_VALID;
        end

        default: begin
          if (accept) begin
            proposal_valid_next = 1'b0;
            issue_next          = ISSUE_IDLE;
          end else if (rows_taken) begin
            proposal_valid_next = 1'b1;
          end
        end
      endcase

      // A cut frame withdraws a proposal that the sample generator has not taken
      if (state == POOL && frame_cut && !accept) begin
        issue_next          = ISSUE_IDLE;
        read_enable_next    = 1'b0;
        proposal_valid_next = 1'b0;
      end

      if (state == POOL && map_begin && map_level == 2'd0) begin
        group_first_next = 1'b1;
      end else if (accept) begin
        group_first_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk_unit) begin
    issue                 <= issue_next;
    pool_kept_read_enable <= read_enable_next;
    proposal_group_first  <= group_first_next;
  end

  // The offer stays on clk, since its input path is too close to the setup
  // limit for the unit gate.
  always_ff @(posedge clk) begin
    proposal_valid <= proposal_valid_next;
  end

  always_ff @(posedge clk_unit) begin
    if (issue == ISSUE_IDLE && can_fetch) begin
      pool_kept_read_slot <= entry_slot[read_index];
    end
    if (state == POOL && map_begin) begin
      proposal_lanes <= lanes_left > 7'd8 ? 4'd8 : lanes_left[3:0];
    end
  end

  roi_clock_gate u_gate_box (
    .clk       (clk_unit),
    .enable    (issue == ISSUE_DATA),
    .scan_en   (scan_en),
    .gated_clk (box_clk)
  );

  always_ff @(posedge box_clk) begin
    proposal_box <= kept_read_data;
  end

  assign proposal_slot  = pool_kept_read_slot;
  assign proposal_level = level;

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (reset_q) !proposal_issued || (finish_index < start_index));

  assert property (@(posedge clk) disable iff (reset_q) !list_write || (state == IDLE));

  assert property (@(posedge clk) disable iff (reset_q) !(map_begin && state == POOL) || finished);

  assert property (@(posedge clk) disable iff (reset_q) !proposal_valid || (issue == ISSUE_VALID && rows_taken));

  assert property (@(posedge clk) unit_enable
    || ({state_next, list_number_next, start_index_next, finish_index_next, end_index_next, level_next, pool_done_next}
        == {state, list_number, start_index, finish_index, end_index, level, pool_done}));

  assert property (@(posedge clk) unit_enable
    || ({issue_next, read_enable_next, group_first_next} == {issue, pool_kept_read_enable, proposal_group_first}));

  assert property (@(posedge clk) unit_enable || ({band_active_next, band_current_next} == {band_active, band_current}));

  assert property (@(posedge clk) band_load || state != POOL
    || ({band_floor_next, band_top_next, band_limit_next} == {band_floor, band_top, band_limit}));

endmodule
