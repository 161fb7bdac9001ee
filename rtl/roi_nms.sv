// ----------------------------------------------------------------------------
// roi_nms.sv    candidate walk, order phase and list copy-out
// ----------------------------------------------------------------------------

module roi_nms
  import roi_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  config_t             cfg,

  input  logic                nms_start,
  output logic                nms_busy,

  input  logic                sorter_head_valid,
  input  logic [KEY_BITS-1:0] sorter_head_key,
  input  logic [TAG_BITS-1:0] sorter_head_tag,
  input  logic                sorter_insert_done,
  input  logic                sorter_insert_accepted,
  input  logic [TAG_BITS-1:0] sorter_insert_tag,
  output logic                sorter_pop,
  output logic                sorter_clear,
  output logic                order_insert_valid,
  output logic [KEY_BITS-1:0] order_insert_key,

  output logic                box_read_enable,
  output logic [TAG_BITS-1:0] box_read_address,
  input  box_t                box_read_data,

  output logic                kept_write_enable,
  output logic [5:0]          kept_write_address,
  output box_t                kept_write_data,
  output logic                nms_kept_read_enable,
  output logic [4:0]          nms_kept_read_slot,
  input  box_t                kept_read_data,

  output logic                list_write,
  output logic [4:0]          list_index,
  output order_entry_t        list_entry,
  output logic                list_done,
  output logic [5:0]          list_count
);

  typedef enum logic [3:0] {
    IDLE,
    WALK_FETCH,
    WALK_LOAD,
    WALK_TEST,
    WALK_DECIDE,
    ORDER_CLEAR,
    ORDER_READ,
    ORDER_START,
    ORDER_WAIT,
    ORDER_SETTLE,
    COPY_FETCH,
    COPY_START,
    COPY_WAIT,
    FINISH,
    DONE
  } state_t;

  state_t     state_q;
  logic       reset_q;
  logic [5:0] kept_count_q;
  logic [5:0] issue_q;
  logic [5:0] result_q;
  logic       suppressed_q;
  logic       read_q;
  logic [5:0] slot_q;
  logic [4:0] copy_slot_q;
  logic [1:0] copy_level_q;
  logic       unit_enable;
  logic       clk_unit;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  assign unit_enable = reset_q
                     | nms_start
                     | nms_busy;

  roi_clock_gate u_gate_unit (
    .clk      (clk),
    .enable   (unit_enable),
    .scan_en  (scan_en),
    .gated_clk(clk_unit)
  );

  // ==========================================================================
  // Candidate register and overlap test
  // ==========================================================================

  logic clk_candidate;
  box_t candidate_q;
  logic walk_more;
  logic test_read;
  logic tests_done;
  logic iou_valid;
  logic iou_suppress;

  roi_clock_gate u_gate_candidate (
    .clk      (clk_unit),
    .enable   (state_q == WALK_LOAD),
    .scan_en  (scan_en),
    .gated_clk(clk_candidate)
  );

  always_ff @(posedge clk_candidate) begin
    candidate_q <= box_read_data;
  end

  roi_iou u_iou (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .threshold(cfg.nms_threshold),
    .in_valid (read_q),
    .box_a    (candidate_q),
    .box_b    (kept_read_data),
    .out_valid(iou_valid),
    .suppress (iou_suppress)
  );

  // Reads stop at the first suppression, and the decision waits until every
  // test already in the pipeline has returned.
  assign walk_more  = sorter_head_valid && kept_count_q != cfg.max_keep && !kept_count_q[5];
  assign test_read  = state_q == WALK_TEST && issue_q != kept_count_q && !suppressed_q;
  assign tests_done = (issue_q == kept_count_q || suppressed_q) && result_q == issue_q;

  // ==========================================================================
  // Level assignment
  // ==========================================================================

  logic                assign_start;
  logic                assign_done;
  logic [1:0]          assign_level;
  logic [ROW_BITS-1:0] assign_top;
  logic [ROW_BITS-1:0] assign_bottom;
  logic                assign_given;

  assign assign_start = state_q == ORDER_START || state_q == COPY_START;
  assign assign_given = state_q == COPY_START;

  roi_level_assign u_level_assign (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .cfg              (cfg),
    .start            (assign_start),
    .box              (kept_read_data),
    .given_level_valid(assign_given),
    .given_level      (copy_level_q),
    .busy             (),
    .done             (assign_done),
    .level            (assign_level),
    .top_row          (assign_top),
    .bottom_row       (assign_bottom)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic       last_slot;
  state_t     state_next;
  logic [5:0] kept_count_next;
  logic [5:0] issue_next;
  logic [5:0] result_next;
  logic       suppressed_next;
  logic       read_next;
  logic [5:0] slot_next;

  assign last_slot = slot_q + 6'd1 == kept_count_q;

  always_comb begin
    state_next      = state_q;
    kept_count_next = kept_count_q;
    issue_next      = issue_q;
    result_next     = result_q;
    suppressed_next = suppressed_q;
    read_next       = test_read;
    slot_next       = slot_q;
    if (reset_q) begin
      state_next      = IDLE;
      kept_count_next = '0;
      issue_next      = '0;
      result_next     = '0;
      suppressed_next = 1'b0;
      read_next       = 1'b0;
      slot_next       = '0;
    end else begin
      unique case (state_q)
        IDLE: begin
          if (nms_start) begin
            kept_count_next = '0;
            state_next      = WALK_FETCH;
          end
        end
        WALK_FETCH: begin
          state_next = walk_more ? WALK_LOAD : ORDER_CLEAR;
        end
        WALK_LOAD: begin
          issue_next      = '0;
          result_next     = '0;
          suppressed_next = 1'b0;
          state_next      = WALK_TEST;
        end
        WALK_TEST: begin
          if (test_read) begin
            issue_next = issue_q + 6'd1;
          end
          if (iou_valid) begin
            result_next     = result_q + 6'd1;
            suppressed_next = suppressed_q | iou_suppress;
          end
          if (tests_done) begin
            state_next = WALK_DECIDE;
          end
        end
        WALK_DECIDE: begin
          if (!suppressed_q) begin
            kept_count_next = kept_count_q + 6'd1;
          end
          state_next = WALK_FETCH;
        end
        ORDER_CLEAR: begin
          slot_next  = '0;
          state_next = (kept_count_q == 6'd0) ? FINISH : ORDER_READ;
        end
        ORDER_READ: begin
          state_next = ORDER_START;
        end
        ORDER_START: begin
          state_next = ORDER_WAIT;
        end
        ORDER_WAIT: begin
          if (assign_done) begin
            slot_next  = slot_q + 6'd1;
            state_next = last_slot ? ORDER_SETTLE : ORDER_READ;
          end
        end
        ORDER_SETTLE: begin
          if (sorter_insert_done) begin
            slot_next  = '0;
            state_next = COPY_FETCH;
          end
        end
        COPY_FETCH: begin
          state_next = COPY_START;
        end
        COPY_START: begin
          state_next = COPY_WAIT;
        end
        COPY_WAIT: begin
          if (assign_done) begin
            slot_next  = slot_q + 6'd1;
            state_next = last_slot ? FINISH : COPY_FETCH;
          end
        end
        FINISH: begin
          state_next = DONE;
        end
        DONE: begin
          state_next = IDLE;
        end
        default: begin
          state_next = IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_unit) begin
    kept_count_q <= kept_count_next;
    issue_q      <= issue_next;
    result_q     <= result_next;
    suppressed_q <= suppressed_next;
    read_q       <= read_next;
  end

  // State and slot stay on clk, since their input paths are too close to the
  // setup limit for the unit gate.
  always_ff @(posedge clk) begin
    state_q <= state_next;
    slot_q  <= slot_next;
  end

  // popped entry of the copy-out
  logic clk_copy;

  roi_clock_gate u_gate_copy (
    .clk      (clk_unit),
    .enable   (state_q == COPY_FETCH),
    .scan_en  (scan_en),
    .gated_clk(clk_copy)
  );

  always_ff @(posedge clk_copy) begin
    copy_slot_q  <= sorter_head_tag[4:0];
    copy_level_q <= ~sorter_head_key[KEY_BITS-1:KEY_BITS-2];
  end

  // ==========================================================================
  // Sorter, stores and list
  // ==========================================================================

  logic [ROW_BITS-1:0] center_row;

  assign center_row = assign_top + assign_bottom;

  assign sorter_pop         = (state_q == WALK_FETCH && walk_more) || state_q == COPY_FETCH;
  assign sorter_clear       = state_q == ORDER_CLEAR;
  assign order_insert_valid = state_q == ORDER_WAIT && assign_done;
  assign order_insert_key   = {~assign_level, ~center_row};

  assign box_read_enable  = state_q == WALK_FETCH && walk_more;
  assign box_read_address = sorter_head_tag;

  assign kept_write_enable  = state_q == WALK_DECIDE && !suppressed_q;
  assign kept_write_address = kept_count_q;
  assign kept_write_data    = candidate_q;

  always_comb begin
    nms_kept_read_enable = 1'b0;
    nms_kept_read_slot   = issue_q[4:0];
    if (test_read) begin
      nms_kept_read_enable = 1'b1;
    end else if (state_q == ORDER_READ) begin
      nms_kept_read_enable = 1'b1;
      nms_kept_read_slot   = slot_q[4:0];
    end else if (state_q == COPY_FETCH) begin
      nms_kept_read_enable = 1'b1;
      nms_kept_read_slot   = sorter_head_tag[4:0];
    end
  end

  logic list_load;
  logic list_write_next;
  logic clk_list;

  assign list_load       = state_q == COPY_WAIT && assign_done;
  assign list_write_next = reset_q ? 1'b0 : list_load;

  always_ff @(posedge clk_unit) begin
    list_write <= list_write_next;
  end

  roi_clock_gate u_gate_list (
    .clk      (clk),
    .enable   (list_load),
    .scan_en  (scan_en),
    .gated_clk(clk_list)
  );

  always_ff @(posedge clk_list) begin
    list_index <= slot_q[4:0];
    list_entry.slot       <= copy_slot_q;
    list_entry.level      <= assign_level;
    list_entry.top_row    <= assign_top;
    list_entry.bottom_row <= assign_bottom;
  end

  assign nms_busy   = state_q != IDLE;
  assign list_done  = state_q == DONE;
  assign list_count = kept_count_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Order-mode inserts go into the cleared sorter in slot order, so the tag
  // the sorter gives is the kept slot.
  always_ff @(posedge clk) begin
    if (!reset_q && nms_busy && sorter_insert_done) begin
      assert (sorter_insert_accepted && sorter_insert_tag == TAG_BITS'(slot_q - 6'd1));
    end
    if (!reset_q && state_q == COPY_FETCH) begin
      assert (sorter_head_valid);
    end
  end

  assert property (@(posedge clk) unit_enable
    || ({kept_count_next, issue_next, result_next, suppressed_next, read_next, list_write_next}
        == {kept_count_q, issue_q, result_q, suppressed_q, read_q, list_write}));

endmodule
